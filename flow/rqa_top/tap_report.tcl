source flow/rqa_top/setup.tcl
set corner $::env(CORNER)
set odb [expr {[info exists ::env(TAP_ODB)] ? $::env(TAP_ODB) : "$build_dir/4_htree.odb"}]
set report_file [expr {[info exists ::env(TAP_REPORT)] ? $::env(TAP_REPORT) : "$build_dir/tap_report_$corner.txt"}]
file delete $report_file

# DATABASE AND TIMING VIEWS
read_db $odb
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_$corner.lib
read_sdc constraints/rqa_top_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted parasitics when the final stage gives them, else the global routes, else the placement estimate.
source $rc_script
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    read_spef $::env(TAP_SPEF)
    set parasitics [file tail $::env(TAP_SPEF)]
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# TAP ARRIVALS
# A tap's arrival is the rising clk edge at its slice's clk pin, early and late, with the derates of the SDC.
# Arrivals are read only after a full timing update, since a pin property read before it crashes OpenSTA.
sta::worst_slack -max
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        dict set slices [$inst getName] $inst
    }
}
if {[dict size $slices] != 8} {
    error "expected 8 instances of $slice_master, found [dict size $slices]"
}
set lines [list [format "%-14s %-12s %10s %10s" tap slice "early ps" "late ps"]]
set early_arrivals {}
set late_arrivals {}
foreach name [lsort -dictionary [dict keys $slices]] {
    set inst [dict get $slices $name]
    set pin [sta::find_pin "[$inst getName]/clk"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0.0} {
        error "no clock arrival at [$inst getName]/clk"
    }
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend early_arrivals $early
    lappend late_arrivals $late
    lappend lines [format "%-14s %-12s %10.1f %10.1f" [$driver getName] [$inst getName] $early $late]
}
set early_spread [expr {[tcl::mathfunc::max {*}$early_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
set late_spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
set spread [expr {max($early_spread, $late_spread)}]
lappend lines "database [file tail $odb], $corner, parasitics from $parasitics"
lappend lines [format "spread at %s: early %.1f ps, late %.1f ps, limit %.1f ps" $corner $early_spread $late_spread $tap_spread_limit_ps]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$spread > $tap_spread_limit_ps} {
    puts "TAP SPREAD FAIL at $corner: [format %.1f $spread] ps"
    exit 1
}
puts "TAP SPREAD PASS at $corner: [format %.1f $spread] ps"
