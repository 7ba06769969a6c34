source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)

open_stage $build_dir/2_floorplan.odb

# SLVT stays out of port buffers and electrical repair, and only timing repair may use it.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# A fanout limit makes repair build a tree for scan_en, which otherwise grows into a chain of buffers.
set_max_fanout $place_max_fanout [current_design]

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $build_dir/3_1_global.odb

# SCAN CHAINS
scan_stitch_chains $scan_chains $scan_strip_height scan_in scan_out

# PORT BUFFERS
# Ports are buffered after stitching, so that the scan ports get theirs too. New buffers sit at their pins.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_suffix

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$primary_suffix/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_suffix/H] 0]

# TIMING REPAIR
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew input_pin} -digits 1 > $reports/3_place_setup_ss_unrepaired.txt
if {$place_repair_timing} {
  # Freeing SLVT also frees the SLVT copies of the barred cells, so those are barred again
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
  repair_timing -setup -skip_last_gasp
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew input_pin} -digits 1 > $reports/3_place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/3_place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
set cell_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr cell_counts [[$inst getMaster] getName]
}
set channel [open $reports/3_place_cells.txt w]
dict for {master count} [lsort -stride 2 -index 1 -integer -decreasing $cell_counts] {
  puts $channel [format "%7d  %s" $count $master]
}
close $channel
write_db $build_dir/3_place.odb
