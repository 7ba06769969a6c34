source flow/rqa_top/setup.tcl
set_thread_count $thread_count

# EXTRACTION OF THE ROUTED TOP
# The ECO repairs against extracted parasitics. Extraction drops the router's patches from the session's database,
# so it runs in a session of its own and the ECO reads the routed database afresh.
# The second round extracts the database that the first round routed.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db [expr {$eco_round == 1 ? "$build_dir/5_route.odb" : "$build_dir/5_3_eco.odb"}]
source flow/rqa_top/net_names.tcl
puts "ECO renamed [rename_instance_nets] nets that shared an instance's name"
extract_parasitics -ext_model_file $rcx_rules
write_spef [expr {$eco_round == 1 ? "$build_dir/5_3_eco_routed.spef" : "$build_dir/5_3_eco2_routed.spef"}]
puts "ECO extracted [llength [[ord::get_db_block] getNets]] nets of the routed top"
