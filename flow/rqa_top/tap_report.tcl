source flow/rqa_top/setup.tcl
set corner $::env(CORNER)

read_db $build_dir/4_htree.odb
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_$corner.lib
read_sdc constraints/rqa_top_func.sdc
source $rc_script
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The clk arrival at a slice is read from the check on one of its registered inputs: a setup check captures on the
# early arrival and a hold check on the late one, derates included.
proc tap_arrival {inst side} {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
        foreach path_end [find_timing_paths -to $pin -path_delay $side] {
            if {[$path_end target_clk_path] ne "NULL"} {
                return [expr {[$path_end target_clk_delay] * 1e12}]
            }
        }
    }
    error "no timing check on any input of $inst"
}

# TAP ARRIVALS
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
set report [open $build_dir/tap_report_$corner.txt w]
puts $report [format "%-16s %-24s %10s %10s" tap slice "early ps" "late ps"]
set early_arrivals {}
set late_arrivals {}
foreach name [lsort -dictionary $slices] {
    set early [tap_arrival $name max]
    set late [tap_arrival $name min]
    lappend early_arrivals $early
    lappend late_arrivals $late
    set tap [[[[[ord::get_db_block] findInst $name] findITerm clk] getNet] getName]
    puts $report [format "%-16s %-24s %10.1f %10.1f" $tap $name $early $late]
}
set spread 0.0
foreach arrivals [list $early_arrivals $late_arrivals] {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
}
puts $report [format "spread at %s: %.1f ps, limit %.1f ps" $corner $spread $tap_spread_limit_ps]
close $report
puts [exec cat $build_dir/tap_report_$corner.txt]
if {$spread > $tap_spread_limit_ps} {
    puts "TAP SPREAD FAIL at $corner"
    exit 1
}
puts "TAP SPREAD PASS at $corner"
