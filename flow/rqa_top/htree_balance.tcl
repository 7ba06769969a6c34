source flow/rqa_top/setup.tcl
source flow/rqa_top/clock_figures.tcl
set_thread_count $thread_count

# DATABASE AND TIMING VIEWS
# The trees are balanced in a session of their own with the SS and FF views loaded, since the tree builder stops on
# its dummy load cell (CTS-0118) with both corners read.
read_db $build_dir/4_1_trees.odb
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views/${slice_master}_$corner.lib
}
read_sdc constraints/rqa_top_func.sdc
source $rc_script
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SLICES AND BRANCHES
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)\D*$} [$inst getName] -> number
        set slice($number) $inst
    }
}
set branches {band merge spine_0 spine_1}

# SLICE INSERTION
# A slice view carries the slice's own tree in its arcs only when it was written from a database that has one, as the
# abstract step decides from the database name. A view of the placed slice is timed with an ideal clock inside, so the
# top's flops are then balanced to the slices' clk pins.
set slice_odb $::env(SLICE_ODB)
set slice_tree [regexp {cts|route|final} [file tail $slice_odb]]
foreach corner {SS FF} {
    set view $slice_views/${slice_master}_$corner.lib
    set tree_min($corner) [expr {$slice_tree ? [liberty_clock_tree $view min] : 0.0}]
    set tree_max($corner) [expr {$slice_tree ? [liberty_clock_tree $view max] : 0.0}]
    puts "HTREE slice view from [file tail $slice_odb] at $corner: clock tree [format %.1f $tree_min($corner)] to\
        [format %.1f $tree_max($corner)] ps behind the clk pin"
}

# BALANCE TO THE SLICES
# Each local tree is brought to the middle of the slices' clock window at both corners by a chain of delay buffers ahead
# of its branch buffer. The chain is all cell delay and keeps about 0.58 of its SS delay at FF, while the trunk to the
# taps, heavy in wire, keeps about 0.72. Balanced at SS alone, the band of release 1.1 reached its registers 274 to
# 295 ps after clk at FF against 320 to 369 ps for the slices' registers, 94.5 ps of skew across both levels.
# A stage is therefore kept only while it brings the tree's window closer to the slices' at the corner where the two
# lie further apart. The figures are nominal, as in the flat timing. With the derates dropped and both corners loaded,
# a clock pin's late arrival is its SS figure and its early arrival its FF figure.
unset_timing_derate

proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            # The tree builder hangs unconnected inverters on some nets as dummy loads, to even out a level.
            continue
        } elseif {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[leaf_pins [$output getNet]]
        } else {
            lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc arrival_window {pins corner} {
    set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
    set arrivals [lmap pin $pins { get_property $pin $property }]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc offset_to_slices {pins} {
    global slice_window
    set offset 0.0
    foreach corner {SS FF} {
        lassign $slice_window($corner) slice_first slice_last
        lassign [arrival_window $pins $corner] first last
        set offset [expr {max($offset, abs($first + $last - $slice_first - $slice_last) / 2)}]
    }
    return $offset
}

proc skew_text {pins} {
    global slice_window
    set figures {}
    foreach corner {SS FF} {
        lassign $slice_window($corner) slice_first slice_last
        lassign [arrival_window $pins $corner] first last
        lappend figures [format "%.1f ps at %s" [expr {max($slice_last, $last) - min($slice_first, $first)}] $corner]
    }
    return [join $figures ", "]
}

proc window_text {pins} {
    return [join [lmap corner {SS FF} { format "%s %.1f to %.1f" $corner {*}[arrival_window $pins $corner] }] ", "]
}

set tap_pins [lmap number [lsort [array names slice]] { sta::find_pin "[$slice($number) getName]/clk" }]
sta::worst_slack_cmd max
foreach corner {SS FF} {
    lassign [arrival_window $tap_pins $corner] first last
    set slice_window($corner) [list [expr {$first + $tree_min($corner)}] [expr {$last + $tree_max($corner)}]]
}
puts [format "HTREE slices' clock pins at SS %.1f to %.1f ps, at FF %.1f to %.1f ps (placement parasitics)" \
    {*}$slice_window(SS) {*}$slice_window(FF)]

set delay_count 0
foreach name $branches {
    set buffer [$block findInst htree_$name]
    set pins [leaf_pins [[$buffer findITerm Y] getNet]]
    set offset [offset_to_slices $pins]
    set inserted 0
    while {$inserted < $max_delay_stages} {
        set feed [[$buffer findITerm A] getNet]
        lassign [centre [$buffer getBBox]] x y
        insert_buffer -buffer_cell $delay_buffer -net [$feed getName] -load_pins [list [sta::find_pin "[$buffer getName]/A"]] \
            -location [list $x $y] -buffer_name htree_delay_${name}_$inserted -net_name htree_delay_${name}
        estimate_parasitics -placement
        set trial [offset_to_slices $pins]
        if {$trial < $offset} {
            set offset $trial
            incr inserted
            incr delay_count
            continue
        }

        # Take the stage out again
        set stage_net [[$buffer findITerm A] getNet]
        set stage [[$stage_net getFirstOutput] getInst]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        estimate_parasitics -placement
        break
    }
    puts [format "BALANCE %s: %d flops at %s ps, %d delay buffers, %.1f ps off the slices' middle, skew with the slices %s" \
        $name [llength $pins] [window_text $pins] $inserted $offset [skew_text $pins]]
}

# LEGALIZATION AND REPORTS
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set clock_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match htree_* [$inst getName]]} {
        incr clock_cells
    }
}
report_clock_latency -include_internal_latency > $build_dir/4_htree.latency.rpt
report_clock_skew > $build_dir/4_htree.skew.rpt
puts "HTREE $clock_cells clock cells, $delay_count delay buffers"
foreach corner {SS FF} {
    report_clock_spread "after the tree ($corner, placement parasitics)" $slice_master $corner $tree_min($corner) $tree_max($corner)
}
global_connect
write_db $build_dir/4_htree.odb
