source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

set ::clock_tree_built 1
open_stage $build_dir/5_3_eco.odb
set_propagated_clock [all_clocks]
global_connect

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# EXTRACTION
# The platform's rules have a single corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef

# REPORTS
read_spef $build_dir/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
