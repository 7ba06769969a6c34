source flow/rqa_top/setup.tcl
# Detailed routing runs at a thread count of its own, fixed, since the router's result depends on it.
set_thread_count $droute_threads
read_db $build_dir/5_1_grt.odb

# H-TREE SPACING
# The tree stage gives the H-tree nets three times the width and double spacing on M6 and M7. The technology LEF's
# spacing table asks 0.072 um beside any M6 or M7 wire wider than 0.033 um, and the detailed router holds a net with a
# rule to the rule's spacing: at 0.064 um, sign-off found five M6 and M7 spacing markers on top_route_6 between the
# trunk and the band's nets, which the router's own check did not report. The detailed route therefore takes a rule
# at three times the spacing. Global routing keeps the double spacing: with the triple spacing there, its overflow
# iterations on the placement of top_route_8 stopped on GRT-0229 (an edge usage of 65,441 against a limit of 3,400).
create_ndr -name htree_route -width {M6 *3 M7 *3} -spacing {M6 *3 M7 *3}
set widened 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "htree"} {
        assign_ndr -ndr htree_route -net [$net getName]
        incr widened
    }
}
puts "HTREE SPACING $widened nets take three times the spacing for the detailed route"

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
