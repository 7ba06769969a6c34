source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

# The detailed route reads the written database in a session of its own. Run in the session of the global route
# and repair, it parted from byte-equal inputs within its first pass, and a slice that routes differently moves
# the top's timing-driven placement.
set_thread_count $route_threads
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
write_db $build_dir/5_2_droute.odb
if {[check_antennas -report_file $reports/5_2_antennas.txt]} {
  error "antenna violations after detailed routing"
}

# FILLER CELLS
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
report_design_area
write_db $build_dir/5_route.odb
