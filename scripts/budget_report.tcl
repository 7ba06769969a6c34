set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_count 8
file mkdir $report_dir
set stem $report_dir/budget_$corner
set summary [open $stem.txt w]
set failures 0

proc note {line} {
    global summary
    puts $line
    puts $summary $line
    flush $summary
}

# The slice's port budgets as its functional constraints set them: {input|output max|min value patterns} in the
# order given, so that a later line for a port wins. The SDC is read by a Tcl interpreter of its own in which the
# timing commands only record their figures.
proc slice_budgets {sdc_file} {
    set parser [interp create]
    $parser eval {
        set ::sdc_mode func
        set ::budgets {}
        set ::uncertainty {}
        foreach command {create_clock set_case_analysis set_timing_derate set_driving_cell set_load source get_lib_cells} {
            proc $command args {}
        }
        proc get_ports {patterns} { return $patterns }
        proc get_clocks {args} { return clk }
        proc all_clocks {} { return clk }
        proc all_inputs {} { return * }
        proc all_outputs {} { return * }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc set_clock_uncertainty {args} {
            lassign $args side value
            dict set ::uncertainty [string trimleft $side -] $value
        }
        proc record {direction arguments} {
            foreach side {max min} {
                set at [lsearch -exact $arguments -$side]
                if {$at >= 0} {
                    lappend ::budgets [list $direction $side [lindex $arguments [expr {$at + 1}]] [lindex $arguments end]]
                }
            }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
    }
    set channel [open $sdc_file]
    $parser eval [read $channel]
    close $channel
    set result [list [$parser eval {set ::budgets}] [$parser eval {set ::uncertainty}]]
    interp delete $parser
    return $result
}

proc budget_of {port direction side} {
    global budgets
    set found ""
    foreach entry $budgets {
        lassign $entry entry_direction entry_side value patterns
        if {$entry_direction ne $direction || $entry_side ne $side} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

proc property_values {pin names} {
    set values {}
    foreach name $names {
        set value [get_property $pin $name]
        if {[string is double -strict $value] && abs($value) < 1e29} {
            lappend values $value
        }
    }
    return $values
}

proc run_report {} {
    global corner stem tree_built platform_dir slice_count budgets failures

    # LIBRARIES AND NETLISTS
    # Both levels are read as in flat timing: the slice as its netlist, so the eight copies link flat.
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
    foreach master {fakeregfile_128x64 fakeram7_256x32} {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    suppress_msg 198 199
    link_design rqa_top
    for {set number 0} {$number < $slice_count} {incr number} {
        set cell [get_cells -quiet u_slice_$number]
        if {![llength $cell] || [get_property $cell ref_name] ne "rqa_slice" || ![get_property $cell is_hierarchical]} {
            error "u_slice_$number is not linked to the slice netlist"
        }
    }
    read_spef $::env(TOP_SPEF)
    for {set number 0} {$number < $slice_count} {incr number} {
        read_spef -path u_slice_$number $::env(SLICE_SPEF)
    }

    # CONSTRAINTS
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/rqa_top_func.sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        note "bad input $::env(CASE) applied"
        source $::env(CASE)
    }
    lassign [slice_budgets constraints/rqa_slice.sdc] budgets uncertainty
    set period [get_property [get_clocks clk] period]
    set setup_uncertainty [dict get $uncertainty setup]
    set hold_uncertainty [dict get $uncertainty hold]
    note "slice budgets of rqa_slice at $corner, func mode, against each copy's mean register clock arrival"
    note "top netlist $::env(TOP_NETLIST), SPEF $::env(TOP_SPEF)"
    note "slice netlist $::env(SLICE_NETLIST), SPEF $::env(SLICE_SPEF)"

    # MEAN CLOCK ARRIVAL
    # As the slice's SDC counts its budgets: the mean over its flip-flops of the early and late arrival, derates
    # included. Macros and clock gates are no sinks of the tree.
    sta::worst_slack_cmd max
    set means {}
    foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {![regexp {^u_slice_(\d+)/} $name -> number]} {
            continue
        }
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $ref] || [string match ICG* $ref]} {
            continue
        }
        set times [property_values $pin {arrival_max_rise arrival_min_rise}]
        if {[llength $times] != 2} {
            error "no clk arrival at $name"
        }
        dict lappend means $number [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }

    # PORTS
    # An input's arrival is read at the cells inside the slice on its net, and an output's required time at its
    # driver inside the slice on the worst path through the port, since a hierarchical pin has no timing node. Both
    # then include the slice's own wire from the pin, which makes the late figures a little pessimistic and the early
    # ones a little optimistic. Outputs are given as the external delay that the flat required time leaves, in the
    # terms of set_output_delay.
    set latch_inputs [lmap pin [all_registers -level_sensitive -data_pins] { get_full_name $pin }]
    set rows {}
    set untimed {}
    for {set number 0} {$number < $slice_count} {incr number} {
        if {![dict exists $means $number]} {
            error "no flip-flop of u_slice_$number is clocked"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict get $means $number]] / [llength [dict get $means $number]]}]
        note [format "u_slice_%d mean clock arrival %.1f ps over %d flip-flops" $number $mean [llength [dict get $means $number]]]
        set timed 0
        foreach pin [get_pins u_slice_$number/*] {
            set port [string range [get_full_name $pin] [string length u_slice_$number/] end]
            set direction [get_property $pin direction]
            set late_budget [budget_of $port $direction max]
            set early_budget [budget_of $port $direction min]
            if {$late_budget eq "" || $port eq "clk"} {
                continue
            }
            set group [regsub {\[\d+\]$} $port ""]
            set net [get_nets -quiet u_slice_$number/$port]
            if {![llength $net]} {
                error "no net u_slice_$number/$port inside the slice"
            }
            set inside {}
            foreach leaf [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
                if {[string match u_slice_$number/* [get_full_name $leaf]] && ![get_property $leaf is_hierarchical]} {
                    lappend inside $leaf
                }
            }
            set late {}
            set early {}
            foreach leaf $inside {
                if {$direction eq "input"} {
                    foreach value [property_values $leaf {arrival_max_rise arrival_max_fall}] {
                        lappend late [expr {$value - $mean}]
                    }
                    foreach value [property_values $leaf {arrival_min_rise arrival_min_fall}] {
                        lappend early [expr {$value - $mean}]
                    }
                }
            }
            if {$direction eq "output"} {
                set drivers [lmap leaf $inside { get_full_name $leaf }]
                foreach side {max min} {
                    set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $ends]} {
                        continue
                    }
                    set end [lindex $ends 0]
                    set slack [get_property $end slack]
                    set arrival ""
                    foreach point [get_property $end points] {
                        if {[get_full_name [get_property $point pin]] in $drivers} {
                            set arrival [get_property $point arrival]
                        }
                    }
                    if {$arrival eq ""} {
                        error "the worst $side path through [get_full_name $pin] passes none of its drivers"
                    }
                    if {$side eq "max"} {
                        set required [expr {$arrival + $slack}]
                        # A lockup latch is timed at its opening edge, but a path may borrow up to the latch's own
                        # limit, which OpenSTA gives only in its report.
                        if {[get_full_name [get_property $end endpoint]] in $latch_inputs} {
                            with_output_to_variable text \
                                [list report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3]
                            if {![regexp {max time borrow\s+(-?[\d.]+)} $text -> borrow]
                                || ![regexp {actual time borrow\s+(-?[\d.]+)} $text -> borrowed]} {
                                error "no time borrow reported on the latch path through [get_full_name $pin]"
                            }
                            set required [expr {$required + $borrow - $borrowed}]
                        }
                        lappend late [expr {$period + $mean - $setup_uncertainty - $required}]
                    } else {
                        lappend early [expr {$mean + $hold_uncertainty - ($arrival - $slack)}]
                    }
                }
            }
            if {![llength $late] || ![llength $early]} {
                dict lappend untimed $number $port
                continue
            }
            incr timed
            set late [tcl::mathfunc::max {*}$late]
            set early [tcl::mathfunc::min {*}$early]
            set key [list $number $group]
            if {[dict exists $rows $key]} {
                lassign [dict get $rows $key] worst_late worst_early
                set late [expr {max($late, $worst_late)}]
                set early [expr {min($early, $worst_early)}]
            }
            dict set rows $key [list $late $early $late_budget $early_budget $direction]
        }
        if {!$timed} {
            error "no port of u_slice_$number has a timed path"
        }
    }

    # TABLE
    # Late figures must not exceed the budget's -max and early figures must not fall below its -min.
    set groups [lsort -unique [lmap key [dict keys $rows] { lindex $key 1 }]]
    set header [format "%-22s %-6s %-5s %7s" group dir side budget]
    for {set number 0} {$number < $slice_count} {incr number} {
        append header [format " %9s" u_slice_$number]
    }
    note ""
    note "worst figure of each port group in ps, inputs as arrival and outputs as external delay, after the mean clock"
    note $header
    set violations {}
    foreach direction {input output} {
        foreach group $groups {
            foreach side {late early} {
                set line ""
                set budget ""
                for {set number 0} {$number < $slice_count} {incr number} {
                    set key [list $number $group]
                    if {![dict exists $rows $key] || [lindex [dict get $rows $key] 4] ne $direction} {
                        append line [format " %9s" -]
                        continue
                    }
                    lassign [dict get $rows $key] late early late_budget early_budget
                    set value [expr {$side eq "late" ? $late : $early}]
                    set budget [expr {$side eq "late" ? $late_budget : $early_budget}]
                    set over [expr {$side eq "late" ? $value > $budget : $value < $budget}]
                    append line [format " %8.1f%s" $value [expr {$over ? "!" : " "}]]
                    if {$over} {
                        lappend violations [format "u_slice_%d %s %s %.1f ps against %s ps" $number $group $side $value $budget]
                    }
                }
                if {$budget ne ""} {
                    note [format "%-22s %-6s %-5s %7s%s" $group $direction $side $budget $line]
                }
            }
        }
    }
    note ""
    dict for {number ports} $untimed {
        note "u_slice_$number: [llength $ports] ports without a timed path, not judged: [lrange $ports 0 5]"
    }
    foreach violation $violations {
        note "FAIL  $violation"
        incr failures
    }
}

if {[catch run_report message]} {
    note "FAIL  report stopped: $message"
    exit 1
}
note [expr {$failures ? "BUDGET FAIL $corner, $failures group figures outside the slice's budgets" : "BUDGET PASS $corner"}]
close $summary
exit [expr {$failures ? 1 : 0}]
