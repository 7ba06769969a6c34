source flow/rqa_top/setup.tcl
source flow/rqa_top/scan.tcl
set_thread_count $thread_count

# DATABASE AND TIMING VIEWS
read_db $build_dir/2_floorplan.odb
foreach lib $cell_libs(SS) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_SS.lib
read_sdc constraints/rqa_top_func.sdc
# The flow leaves the test controls free, so that their trees are buffered and repaired like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]
source $rc_script
set_dont_use $dont_use_cells
# SLVT stays out of tie, port and electrical repair, and only setup repair may use it.
set_dont_use *_ASAP7_75t_SL

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top. Each load gets its own beside it.
foreach tie [list $tie_high $tie_low] {
    set cell [get_lib_cells */[lindex $tie 0]]
    repair_tie_fanout -separation 1.0 [get_name [get_property $cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# GLOBAL PLACEMENT
# Timing-driven placement keeps none of its own buffering, because that step stopped with RSZ-2008 on this
# netlist. The repair after placement buffers instead.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -routability_driven

# SCAN CHAINS
scan_stitch_top_chains $slice_master clk pclk $scan_apb_chain $scan_strip_height $scan_lockup_cell $merge_pattern

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# TIMING REPAIR
# Freeing SLVT frees the barred cells' SLVT flavour too, so the barred list is set again.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -skip_last_gasp
set_dont_use *_ASAP7_75t_SL
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set own_cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
        incr taps
    } elseif {![$master isBlock]} {
        incr own_cells
    }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/3_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place.electrical.rpt
puts "PLACED cells $own_cells (taps $taps), worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
write_db $build_dir/3_place.odb

# PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/3_place.png
