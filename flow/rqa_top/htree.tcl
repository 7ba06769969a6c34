source flow/rqa_top/setup.tcl
set_thread_count $thread_count

read_db $build_dir/3_place.odb
foreach lib $cell_libs(SS) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_SS.lib
read_sdc constraints/rqa_top_func.sdc
source $rc_script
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
set band [add_buffer htree_band $htree_buffer [expr {$spine_x + 3.0}] $root_y]
set middle [add_buffer htree_middle $htree_buffer $spine_x $middle_y]
foreach pair {0 1} {
    set pair_buffer($pair) [add_buffer htree_pair_$pair $htree_buffer $spine_x $pair_y($pair)]
    set spine_buffer($pair) [add_buffer htree_spine_$pair $htree_buffer [expr {$spine_x + 3.0}] $pair_y($pair)]
}
foreach row {0 1 2 3} {
    set row_buffer($row) [add_buffer htree_row_$row $htree_buffer $spine_x $row_y($row)]
    set west [expr {$pin_x($row) + $slice_halo + 1.0}]
    set east [expr {$pin_x([expr {$row + 4}]) - $slice_halo - 1.0}]
    set tap($row) [add_buffer htree_tap_$row $tap_buffer $west $row_y($row)]
    set tap([expr {$row + 4}]) [add_buffer htree_tap_[expr {$row + 4}] $tap_buffer $east $row_y($row)]
}
set merge [add_buffer htree_merge $htree_buffer [expr {$spine_x - 3.0}] $row_y(0)]

# LOCAL SINKS
# The spine banks of each row pair hang on that pair's branch. The column merge and the flops on the cand_out links of
# slices 0 and 4 hang on the row 0 branch, so that the link shares the tree with the slices. All else is the north band.
set clock_net [$clk_port getNet]
foreach pair {0 1} {
    set spine_sinks($pair) {}
}
set merge_sinks {}
set band_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $slice_master} {
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {pair_(\d)$} [$group getName] -> pair]} {
        lappend spine_sinks($pair) $iterm
    } elseif {[string match $merge_pattern [string map {\\ {}} [$inst getName]]]} {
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
foreach number [array names slice] {
    lappend htree_nets [connect htree_tap_$number $tap($number) [list [$slice($number) findITerm clk]]]
}
set local_nets [list [connect clk_band $band $band_sinks] [connect clk_merge $merge $merge_sinks]]
foreach pair {0 1} {
    lappend local_nets [connect clk_spine_$pair $spine_buffer($pair) $spine_sinks($pair)]
}

# LEGALIZATION
detailed_placement
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# TRUNK ROUTING RULE
# The H-tree nets take double width and spacing. Routing must keep them on M6 and M7 (set_routing_layers -clock M6-M7),
# which the global router applies to every clock net that drives no register.
create_ndr -name htree -width *2 -spacing *2
foreach net $htree_nets {
    assign_ndr -ndr htree -net [$net getName]
}

# LOCAL TREES
# Only the listed nets get a tree, so the H-tree is not buffered again. pclk has a tree of its own.
lappend local_nets [[$block findBTerm pclk] getNet]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net $local_nets { $net getName }] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
detailed_placement
check_placement -verbose
write_db $build_dir/4_htree.odb
