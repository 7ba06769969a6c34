source flow/rqa_top/setup.tcl
# Detailed routing runs at a thread count of its own, fixed, since the router's result depends on it.
set_thread_count $droute_threads
read_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
# A marker report is written after every pass, so a route that stalls can be read while it runs.
file mkdir $build_dir/droute
detailed_route -output_drc $build_dir/droute/5_2_route.drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $build_dir/5_2_droute.odb
set channel [open $build_dir/droute/5_2_route.drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "ROUTED with $markers router markers"

# FILLER
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $build_dir/5_route.odb
