source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set corner $::env(CORNER)

# One corner a session, as sign-off times it.
set timing_corners [list $corner [dict get $timing_corners $corner]]
read_timing_views
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPORTS
set prefix $reports/6_final
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_hold_$corner.txt
report_clock_skew -setup > ${prefix}_skew_$corner.txt
report_clock_skew -hold >> ${prefix}_skew_$corner.txt
report_clock_latency > ${prefix}_latency_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical_$corner.txt

set summary ${prefix}_timing_$corner.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
