source flow/rqa_top/setup.tcl
set_thread_count $thread_count

# DATABASE AND TIMING VIEWS
read_db $build_dir/3_place.odb
foreach lib $cell_libs(SS) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_SS.lib
read_sdc constraints/rqa_top_func.sdc
source $rc_script
set_dont_use $dont_use_cells
# The tree's dummy loads only add capacitance, so they keep to LVT and RVT.
set_dont_use *_ASAP7_75t_SL
set block [ord::get_db_block]

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y} {
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    set left [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}]
    $inst setLocation [ord::microns_to_dbu [expr {round($left / 0.054) * 0.054}]] \
        [ord::microns_to_dbu [expr {round($y / 0.27) * 0.27}]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {net_name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        if {[string match *dbInst $load]} {
            set load [$load findITerm A]
        }
        $load disconnect
        $load connect $net
    }
    return $net
}

# TREE POINTS
# The trunk runs down the spine centre from clk to the middle of the columns, then splits to the row pairs and the rows.
# Each row ends at two tap buffers in the spine, level with the slices' clk pins.
set clk_port [$block findBTerm clk]
lassign [centre [$clk_port getBBox]] spine_x die_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)\D*$} [$inst getName] -> number
        set slice($number) $inst
        lassign [centre [[$inst findITerm clk] getBBox]] pin_x($number) pin_y($number)
    }
}
foreach row {0 1 2 3} {
    set row_y($row) [expr {($pin_y($row) + $pin_y([expr {$row + 4}])) / 2}]
}
foreach pair {0 1} {
    set pair_y($pair) [expr {($row_y([expr {2 * $pair}]) + $row_y([expr {2 * $pair + 1}])) / 2}]
}
set middle_y [expr {($pair_y(0) + $pair_y(1)) / 2}]
set root_y [expr {$die_top - 3.0}]

# BUFFERS
set root [add_buffer htree_root $htree_buffer $spine_x $root_y]
set band [add_buffer htree_band $branch_buffer [expr {$spine_x + 3.0}] $root_y]
set middle [add_buffer htree_middle $htree_buffer $spine_x $middle_y]
foreach pair {0 1} {
    set pair_buffer($pair) [add_buffer htree_pair_$pair $htree_buffer $spine_x $pair_y($pair)]
    set spine_buffer($pair) [add_buffer htree_spine_$pair $branch_buffer [expr {$spine_x + 3.0}] $pair_y($pair)]
}
foreach row {0 1 2 3} {
    set row_buffer($row) [add_buffer htree_row_$row $htree_buffer $spine_x $row_y($row)]
    set west [expr {$pin_x($row) + $slice_halo + 1.0}]
    set east [expr {$pin_x([expr {$row + 4}]) - $slice_halo - 1.0}]
    set tap($row) [add_buffer htree_tap_$row $tap_buffer $west $row_y($row)]
    set tap([expr {$row + 4}]) [add_buffer htree_tap_[expr {$row + 4}] $tap_buffer $east $row_y($row)]
}
set merge [add_buffer htree_merge $branch_buffer [expr {$spine_x - 3.0}] $row_y(0)]

# LOCAL SINKS
# The spine banks of each row pair hang on that pair's branch. The column merge and the flops on the cand_out links of
# slices 0 and 4 hang on the row 0 branch, so that the link shares the tree with the slices. All else is the north band.
# A lockup latch ahead of the band stays on the branch of the flop before it: in that flop's spine bank group, or on
# the merge branch under the name scan_lockup_merge_N.
set clock_net [$clk_port getNet]
foreach pair {0 1} {
    set spine_sinks($pair) {}
}
set merge_sinks {}
set band_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $slice_master || [string match scan_lockup_slice_* [$inst getName]]} {
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {pair_(\d)$} [$group getName] -> pair]} {
        lappend spine_sinks($pair) $iterm
    } elseif {[string match $merge_pattern [string map {\\ {}} [$inst getName]]] || [string match scan_lockup_merge_* [$inst getName]]} {
        lappend merge_sinks $iterm
    } else {
        lappend band_sinks $iterm
    }
}
foreach name {merge_sinks band_sinks spine_sinks(0) spine_sinks(1)} {
    if {![llength [set $name]]} {
        error "no clock sinks found for $name"
    }
}
puts "HTREE sinks: band [llength $band_sinks], merge [llength $merge_sinks], spine [llength $spine_sinks(0)] and [llength $spine_sinks(1)]"

# NETS
foreach buffer [list $root $band] {
    [$buffer findITerm A] connect $clock_net
}
set htree_nets [list [connect htree_trunk $root [list $middle]]]
lappend htree_nets [connect htree_split $middle [list $pair_buffer(0) $pair_buffer(1)]]
foreach pair {0 1} {
    set first_row [expr {2 * $pair}]
    lappend htree_nets [connect htree_pair_$pair $pair_buffer($pair) \
        [list $row_buffer($first_row) $row_buffer([expr {$first_row + 1}]) $spine_buffer($pair)]]
}
foreach row {0 1 2 3} {
    set loads [list $tap($row) $tap([expr {$row + 4}])]
    if {$row == 0} {
        lappend loads $merge
    }
    lappend htree_nets [connect htree_row_$row $row_buffer($row) $loads]
}
# The lockup latch behind each slice's chain takes that slice's tap.
foreach number [lsort [array names slice]] {
    set loads [list [$slice($number) findITerm clk]]
    set lockup [$block findInst scan_lockup_slice_$number]
    if {$lockup ne "NULL"} {
        lappend loads [$lockup findITerm CLK]
    }
    lappend htree_nets [connect htree_tap_$number $tap($number) $loads]
}
set branches [dict create band [connect clk_band $band $band_sinks] merge [connect clk_merge $merge $merge_sinks]]
foreach pair {0 1} {
    dict set branches spine_$pair [connect clk_spine_$pair $spine_buffer($pair) $spine_sinks($pair)]
}

# LEGALIZATION
detailed_placement
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# TRUNK ROUTING RULE
# The H-tree nets take three times the width and double spacing on M6 and M7. The deck forbids a wrong-way width that
# is an even multiple of the minimum (M6.W.3, M7.W.3): at double width, the trunk's jogs in the spine of top_route_5
# left 14 such shapes on M6 and 2 on M7. The global router keeps clock nets that drive no
# register on the clock layers (M6 and M7, set in the route stage), so the trunk and branches stay there. A tap net
# ends on the slice's M4 clk pin a few microns away, and the router treats it as a leaf on the signal layers.
# Below M6 the nets keep the default width: with double width there, the via stacks down to the buffers' pins left
# notched shapes on M2 to M5, which the rectangle-only rule of those layers forbids, and which the detailed router
# could not remove (105 markers after seventeen passes, every one on an H-tree net).
# The rule gives M1 no width of its own. The placement estimate divides a rule's resistance by its width on M1, while
# extraction keeps the minimum-width resistance at any width: with M1 at three times the width, the trunk was
# estimated at a third of the resistance it extracts, and every branch below it arrived 45 to 55 ps later on the
# extracted top of top_route_6 than the tree stage had balanced it.
create_ndr -name htree -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
foreach net $htree_nets {
    assign_ndr -ndr htree -net [$net getName]
}

# LOCAL TREES
# Only the listed nets get a tree, so the H-tree is not buffered again. pclk has a tree of its own.
# Clock wires are estimated as the trunk extracts, on M7. The global router puts every clock net that drives no register
# on M6 and M7, and the leaf nets are short.
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set local_nets [lmap net [dict values $branches] { $net getName }]
lappend local_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $local_nets -buf_list $local_tree_buffers -root_buf [lindex $local_tree_buffers end]

# APB CLOCK ROOT
# The tree builder gives pclk's two root nets double spacing. They join the root buffer and its 16 branch buffers,
# which stand within about 15 um of one another beside the APB pins, and the global router holds them to M6 and M7.
# The rule did not fit there: on top_route_15 the router spent 49 of its 50 passes on it before it dropped the rule
# itself (GRT-0273), and without the rule the same database needed 3. pclk runs at 100 MHz, so its root takes the
# default rule from the start.
set pclk_port_net [[$block findBTerm pclk] getNet]
set pclk_root_buffer [[lindex [$pclk_port_net getITerms] 0] getInst]
foreach net [list $pclk_port_net [[$pclk_root_buffer findITerm Y] getNet]] {
    $net setNonDefaultRule NULL
}
puts "HTREE [llength $htree_nets] trunk nets, local trees on [llength $local_nets] nets"
write_db $build_dir/4_1_trees.odb
