source flow/rqa_top/setup.tcl
set_thread_count $thread_count

# ECO ON THE ROUTED TOP
# Repair at global route works on the router's estimate. On the extracted top of top_route_5 the branches below the
# H-tree trunk arrived 31 to 41 ps later than estimated, and hold from the north band into the spine missed by
# 30.9 ps at FF and 10.7 ps at TT; 78 pins missed the slew limit. On top_route_6 a scan link of 450 um from the south
# spine into the band missed setup by 84 ps at SS, where global route had estimated no path under +32 ps. This stage
# repairs slew, setup and hold against the extracted parasitics of the routed database, places the new cells with
# every other cell held, and routes again only the nets whose pins were added or moved.

# DATABASE, VIEWS AND EXTRACTED PARASITICS
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views/${slice_master}_$corner.lib
}
# SECOND ROUND
# The first round estimates the nets that it changes from the placement until they are routed. On the third release
# run of 1.2 the routed ECO left one inverter into the spine at 333.6 ps of slew at SS against 320, where the first
# round's estimate had none. A second round therefore reads the routed ECO and its extraction, repairs slew and
# capacitance only, and stops with exit code 4 when nothing is over its limit.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_name [expr {$eco_round == 1 ? "5_3_eco" : "5_3_eco2"}]
read_db [expr {$eco_round == 1 ? "$build_dir/5_route.odb" : "$build_dir/5_3_eco.odb"}]
source flow/rqa_top/net_names.tcl
puts "ECO renamed [rename_instance_nets] nets that shared an instance's name"
# The kit has one set of extraction rules, so every corner reads the same parasitics.
foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/${eco_name}_routed.spef
}
# Nets that the ECO adds or changes are estimated from the placement until they are routed.
source $rc_script
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $dont_use_cells
# Only setup repair may use SLVT. The clock edges below take it by name.
set_dont_use *_ASAP7_75t_SL

# CONSTRAINTS
# As in the route stage, the test controls stay free, so that shift paths are repaired too.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/rqa_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_touch [get_nets htree_*]
set_dont_touch [get_cells htree_*]

proc report_slack {stage} {
    puts [format "ECO %s: SS setup WNS %.1f ps, TT hold WNS %.1f ps, FF hold WNS %.1f ps TNS %.1f ps, slew violations %d" \
        $stage [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner TT] \
        [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF] [sta::max_slew_violation_count]]
}
report_slack "on the routed top"
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/$eco_name.hold_FF_before.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/$eco_name.electrical_before.rpt
if {$eco_round > 1} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "ECO round $eco_round: $electrical slew and capacitance violations on the routed ECO"
    if {!$electrical} {
        exit 4
    }
}

# STATE BEFORE THE ECO
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# CLOCK EDGES
# Neither the tree stage nor the repairs below change a clock net, and the tree builder sized the local trees on the
# placement estimate. Each driver of a register clock pin whose slew at TT is above the target takes the next size of
# the local trees' buffers, or at the largest size the SLVT flavour, for up to three rounds. The H-tree is left alone.
# A resized driver is placed and its nets are routed again with the rest of the ECO.
proc tt_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene TT]]
    return [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
}
proc clock_pin_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc stronger_clock_cell {master} {
    set sizes [lmap cell $::local_tree_buffers { regsub {_ASAP7_75t_[LRS]+$} $cell {} }]
    if {![regexp {^(.*)_ASAP7_75t_([LRS]+)$} $master -> base flavour]} {
        return ""
    }
    set index [lsearch -exact $sizes $base]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
        return [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
    } elseif {$flavour ne "SL"} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}
for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [tt_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $eco_clock_slew} {
            set driver [clock_pin_driver $pin]
            if {$driver ne "NULL" && ![string match htree_* [$driver getName]]} {
                dict set drivers [$driver getName] $driver
            }
        }
    }
    puts [format "ECO clock edges, round %d: worst clock-pin slew %.1f ps at TT, %d drivers above %s ps" \
        $round $worst [dict size $drivers] $eco_clock_slew]
    set changed_drivers 0
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        set stronger [stronger_clock_cell $master]
        if {$stronger eq ""} {
            puts "ECO clock edges: $name ($master) has no stronger cell"
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        puts "ECO clock edges: $name $master -> $stronger"
        incr changed_drivers
    }
    if {!$changed_drivers} {
        break
    }
}

# A slow edge that a stronger driver does not cure comes from the leaf wire. On top_route_8 the band's leaf buffers
# clkbuf_8_150 and 151 (BUFx12f) read 70.0 ps at TT at their far registers, and 69.0 ps with the SLVT flavour.
# Each register whose clock pin is still above the target moves to a copy of its driver, fed from the driver's own
# input and placed at the centre of the registers it takes, so that their arrival keeps about the same buffer delay
# while their wire shrinks.
proc box_centre {box} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc clone_clock_driver {driver pins number} {
    set block [ord::get_db_block]
    set name eco_clock_clone_$number
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $output
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $output
    }
    # The driver's own net loses these pins, so its wires are routed again too.
    lappend ::clone_source_nets [[$driver findITerm Y] getNet]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    $clone setLocation [expr {round($sum_x / [llength $pins] * $dbu)}] [expr {round($sum_y / [llength $pins] * $dbu)}]
    $clone setPlacementStatus PLACED
    puts "ECO clock edges: $name ([[$driver getMaster] getName]) takes [llength $pins] registers from [$driver getName]"
}
set clone_source_nets {}
set slow [dict create]
foreach pin [all_registers -clock_pins] {
    if {[tt_slew $pin] > $eco_clock_slew} {
        set driver [clock_pin_driver $pin]
        if {$driver ne "NULL" && ![string match htree_* [$driver getName]]} {
            dict lappend slow [$driver getName] $pin
        }
    }
}
set clones 0
dict for {name pins} $slow {
    clone_clock_driver [[ord::get_db_block] findInst $name] $pins $clones
    incr clones
}
# The copies' nets have no parasitics until they are routed and extracted, so the copies' slew is judged there.
puts "ECO clock edges: $clones driver copies"
report_slack "after the clock edges"

# REPAIR
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {$eco_round == 1} {
    # Freeing SLVT frees the barred cells' SLVT flavour too, so the barred list is set again.
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    set_dont_use *_ASAP7_75t_SL
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
}
report_slack "after repair, changed nets estimated"

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Cells that the repair left as they were are locked, so the legalizer moves only the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS ROUTED AGAIN
# Every net on a cell that is new, resized or moved loses its wires and is routed afresh. The H-tree is not touched.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $clone_source_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[string match htree_* $name]} {
        error "the ECO would reroute the H-tree net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
# A removed cell would leave its nets' wires dangling, and no repair here removes one.
foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
        error "the ECO removed $name"
    }
}
puts "ECO $changed new, resized or moved cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/$eco_name.congestion.rpt

# The detailed route runs in sessions of its own, from this database.
file mkdir $build_dir/eco
write_db $build_dir/eco/5_3_eco_grt.odb
