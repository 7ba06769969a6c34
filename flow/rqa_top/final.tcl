source flow/rqa_top/setup.tcl
set_thread_count $thread_count

# DATABASE AND TIMING VIEWS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views/${slice_master}_$corner.lib
}
read_db $build_dir/5_3_eco.odb

# NET NAMES
# The ECO stage has renamed the nets that shared an instance's name; this finds any left.
source flow/rqa_top/net_names.tcl
set renamed [rename_instance_nets]
puts "FINAL renamed $renamed nets that shared an instance's name"

# HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so the slow and fast corners read the same parasitics.
extract_parasitics -ext_model_file $rcx_rules
foreach corner {SS FF} {
    write_spef $build_dir/6_final_$corner.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/rqa_top_func.sdc

# REPORTS
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $build_dir/6_final.setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $build_dir/6_final.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final.electrical.rpt
report_clock_latency -include_internal_latency > $build_dir/6_final.latency.rpt
report_clock_skew > $build_dir/6_final.skew.rpt

set hold_cells 0
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getName] in $filler_cells} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
foreach corner {SS FF} {
    puts [format "FINAL %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts [format "FINAL cells %d, area %.1f um2, hold buffers %d" $cells $area $hold_cells]

# PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/6_final.png
