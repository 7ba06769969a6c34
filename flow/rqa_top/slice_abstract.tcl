source flow/rqa_top/setup.tcl
set corner $::env(CORNER)
set slice_odb $::env(SLICE_ODB)
file mkdir $slice_views

read_db $slice_odb
foreach lib [concat $cell_libs($corner) $sram_libs] {
    read_liberty $lib
}

# CLOCK
# Only the clock is defined. The slice's port budgets and its clk driver would be counted into every arc of the view.
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    incr placed [$inst isPlaced]
}
# A routed slice has its extracted SPEF beside the database. The extraction rules have a single
# corner, so the same SPEF serves every view.
set spef [file rootname $slice_odb].spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$placed == [llength [[ord::get_db_block] getInsts]]} {
    source $rc_script
    estimate_parasitics -placement
}
if {[regexp {cts|route|final} [file tail $slice_odb]]} {
    set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name ${slice_master}_$corner -cell_name $slice_master $slice_views/${slice_master}_$corner.lib
if {$corner eq "SS"} {
    set lef $slice_views/$slice_master.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # PIN CLEARANCE
    # The bloated obstruction covers the signal pins on their own layer, and the detailed router then finds no access
    # point on them. Each pin is cut out of it with the spacing that its layer asks next to a wide shape, since the
    # obstruction is wide. With only the minimum spacing, the pin below the widest piece had no access point.
    set tech [ord::get_db_tech]
    set wide [[[ord::get_db_block] getDieArea] dy]
    set holes [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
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
    set dbu [$tech getDbUnitsPerMicron]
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
        set cuts [lsort -integer -index 0 $cuts]
        # Bands between the cuts' edges in y. A span that runs on unchanged from the band below grows with it.
        set edges [lsort -integer -unique [concat $y0 $y1 {*}[lmap cut $cuts { list [lindex $cut 1] [lindex $cut 3] }]]]
        set running [dict create]
        set pieces {}
        foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
            set spans {}
            set x $x0
            foreach cut $cuts {
                lassign $cut cx0 cy0 cx1 cy1
                if {$cy0 <= $bottom && $cy1 >= $top} {
                    if {$cx0 > $x} {
                        lappend spans [list $x $cx0]
                    }
                    set x [expr {max($x, $cx1)}]
                }
            }
            if {$x < $x1} {
                lappend spans [list $x $x1]
            }
            set next [dict create]
            foreach span $spans {
                dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $bottom}]
            }
            dict for {span start} $running {
                if {![dict exists $next $span]} {
                    lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom]
                }
            }
            set running $next
        }
        dict for {span start} $running {
            lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
        }
        foreach piece $pieces {
            lappend rects "     RECT  [join [lmap value $piece { format %.3f [expr {double($value) / $dbu}] }]] ;"
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [string replace $text {*}$obstruction "\n  OBS\n[join $rects \n]\n  END\n"]
    close $channel
}
set parasitics [expr {[file exists $spef] ? [file tail $spef] : "placement estimate"}]
puts "ABSTRACT $slice_master from [file tail $slice_odb] at $corner, $placed of [llength [[ord::get_db_block] getInsts]] instances placed, parasitics from $parasitics"
