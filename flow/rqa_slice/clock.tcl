source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)

open_stage $build_dir/3_place.odb
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform estimates clock wires at the M1 to M3 average; the trunk runs on M5.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M5

# TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_suffix \
  -buf_list [list BUFx4_ASAP7_75t_$primary_suffix BUFx8_ASAP7_75t_$primary_suffix BUFx12_ASAP7_75t_$primary_suffix] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets move to the mean register arrival once the tree exists.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
write_db $build_dir/4_cts.odb
