set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner SS
file mkdir $out_dir

# TIMING VIEWS
# One corner is enough, since the constraints only need the clock arrivals to name the port reference registers.
suppress_msg 1212
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_*.lib*]] {
    read_liberty $lib
}
foreach master {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
if {$level eq "top"} {
    read_liberty $::env(SLICE_LIB)
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The written SDC carries the ports' reference registers as found on this layout, so it needs no script of the flow.
set ::clock_tree_built 1
if {$level eq "slice"} {
    set ::sdc_mode $mode
    read_sdc constraints/rqa_slice.sdc
} else {
    read_sdc constraints/rqa_top_$mode.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set design [$block getName]
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
puts "HANDOFF $out_dir/${design}_$mode.sdc from [file tail $::env(ODB)], mode $mode"

# TOP ABSTRACT
# The bloated obstruction covers the north pins on M5, so each pin is cut out of it with the spacing that its layer
# asks next to a wide shape. The slice's abstract does the same for its spine pins.
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    set lef $::env(LEF)
    write_abstract_lef -bloat_occupied_layers $lef
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set wide [[$block getDieArea] dy]
    set holes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                if {[$layer hasV55SpacingRules]} {
                    set space [expr {max($space, [$layer findV55Spacing $wide $wide])}]
                }
                dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
    }

    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction]} {
        error "no obstruction in $lef"
    }
    set rects {}
    foreach line [split [string range $text {*}$obstruction] \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend rects "    LAYER $layer ;"
            continue
        } elseif {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            continue
        }
        lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
        set cuts {}
        foreach hole [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}] {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0} {
                lappend cuts [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
            }
        }

        # The north pins all end at the die edge, so one band below them keeps the obstruction whole and the strip
        # above it is cut into the pieces between the holes.
        if {![llength $cuts]} {
            lappend rects "     RECT  [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]] ;"
            continue
        }
        set floor [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
        set pieces [list [list $x0 $y0 $x1 $floor]]
        set x $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy1 < $y1} {
                error "a pin on $layer ends [expr {double($y1 - $cy1) / $dbu}] um below the obstruction's edge"
            }
            if {$cx0 > $x} {
                lappend pieces [list $x $floor $cx0 $y1]
            }
            if {$cy0 > $floor} {
                lappend pieces [list $cx0 $floor $cx1 $cy0]
            }
            set x [expr {max($x, $cx1)}]
        }
        if {$x < $x1} {
            lappend pieces [list $x $floor $x1 $y1]
        }
        foreach piece $pieces {
            lappend rects "     RECT  [join [lmap value $piece { format %.3f [expr {double($value) / $dbu}] }]] ;"
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [string replace $text {*}$obstruction "\n  OBS\n[join $rects \n]\n  END\n"]
    close $channel
    puts "HANDOFF $lef from [file tail $::env(ODB)], [llength [$block getBTerms]] pins"
}
