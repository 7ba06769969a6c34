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
read_db $build_dir/4_htree.odb
source $rc_script
# Clock wires as in the tree stage
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $dont_use_cells
# Only setup repair may use SLVT. Hold and electrical repair keep to LVT and RVT.
set_dont_use *_ASAP7_75t_SL

# CONSTRAINTS AFTER THE TREE
# The port budgets take a register near the mean clock arrival as their reference, so the SDC is read once the
# clock wires have parasitics. The test controls stay free, as in placement.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc constraints/rqa_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# The H-tree, its taps and the delay chains ahead of the local trees were placed and balanced by script.
set_dont_touch [get_nets htree_*]
set_dont_touch [get_cells htree_*]

proc report_slack {stage} {
    puts [format "%s: SS setup WNS %.1f ps TNS %.1f ps, FF hold WNS %.1f ps TNS %.1f ps" $stage \
        [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
        [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
}

# REPAIR AFTER THE TREE
report_slack "SLACK after the tree"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
# Freeing SLVT frees the barred cells' SLVT flavour too, so the barred list is set again.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -skip_last_gasp
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "SLACK after repair"

# GLOBAL ROUTE
# Clock nets that drive no register keep to the clock layers, which holds the H-tree on M6 and M7.
set_routing_layers -signal $signal_layers -clock $htree_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "SLACK at global route"

# REPAIR AT GLOBAL ROUTE
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route.congestion_incremental.rpt
estimate_parasitics -global_routing
report_slack "SLACK after repair at global route"
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/5_route.grt_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/5_route.grt_hold_FF.rpt
write_db $build_dir/5_1_grt.odb
