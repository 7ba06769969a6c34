source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

open_stage $build_dir/3_place.odb
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each macro clock pin sits behind its own clock gate. The tree builder would give the gates a
# tree of their own, clocked well apart from the registers, so their clock pins come off now
# and join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates $inst
      break
    }
  }
}
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
utl::info FLW 201 "Took [llength $macro_gates] macro clock gates off the clock net."

# CLOCK WIRES
# The platform estimates clock wires at the M1 to M3 average; the tree runs on M4 and M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_layers

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# BUFFERS BEHIND THE CONFIGURATION COLUMN
# The tree builder puts some branch buffers over the configuration column, and legalization moves them out to its
# nearer edge, which can be the far side from their loads. No horizontal layer crosses the column, so such a net runs
# around its end. On slice_route_14 clkbuf_5_5__f_clk_regs stood east of the column with its seven leaf buffers west
# of it, and its 170 registers were clocked 28 ps after their neighbours at FF. Each buffer whose straight line to
# its loads crosses a macro moves to the middle of its loads, from the leaves up, so that the detour falls on a
# single-load net higher in the tree.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc crosses_macro {x0 y0 x1 y1} {
  for {set step 1} {$step < 64} {incr step} {
    if {[inside_macro [expr {$x0 + ($x1 - $x0) * $step / 64.0}] [expr {$y0 + ($y1 - $y0) * $step / 64.0}]]} {
      return 1
    }
  }
  return 0
}

set moved {}
for {set pass 0} {$pass < 8} {incr pass} {
  set moves 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $loads])}]
    set y [expr {round($sum_y / [llength $loads])}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {[crosses_macro $buffer_x $buffer_y $x $y] && ![inside_macro $x $y]} {
      $inst setLocation $x $y
      lappend moved [$inst getName]
      incr moves
    }
  }
  if {!$moves} {
    break
  }
}
detailed_placement
utl::info FLW 203 "[llength [lsort -unique $moved]] clock buffers moved across a macro to their loads: [lsort -unique $moved]"

# SINKS ACROSS A MACRO FROM THEIR LEAF
# A leaf buffer beside a configuration macro can keep a register on the macro's far side, whose clock wire then runs
# around the macro's end. On slice_route_20 g_bank[0].u_bank.replace_q was clocked from 27 um away across
# u_cfg.g_macro[0], 25 ps after every other register at SS, and flat timing then read 112.9 ps of skew with the
# macros. Such a register moves to the nearest leaf buffer of the same tree that it can reach in a straight line.
set leaves [lmap inst [$block getInsts] { expr {[string match clkbuf_leaf_* [$inst getName]] ? $inst : [continue]} }]
set rehung {}
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] {} tree
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {![crosses_macro $leaf_x $leaf_y $x $y]} {
      continue
    }
    set nearest ""
    set best 0
    foreach other $leaves {
      regsub {^clkbuf_leaf_[0-9]+_} [$other getName] {} other_tree
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other ne $leaf && $other_tree eq $tree && ($nearest eq "" || $distance < $best)
          && ![crosses_macro $other_x $other_y $x $y]} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest ne ""} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      lappend rehung "[[$iterm getInst] getName] [$leaf getName] [$nearest getName]"
    }
  }
}
utl::info FLW 204 "[llength $rehung] registers moved to a leaf buffer on their side of a macro: $rehung"

# MACROS ON THE REGISTER TREE
# The macro gates get a branch of their own: a trunk buffer at the middle of the gates, fed
# from the top of the register tree. Each gate stands just east of its macro clock pin, past
# the halo, and drives the pin through a buffer beside it, since a gate alone would drive the
# 25 fF pin with twice the clock slew allowed.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# GATES BESIDE THEIR PINS
set trunk_x 0
set trunk_y 0
foreach gate $macro_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin $load
    }
  }
  lassign [pin_point $pin] x y
  set x [expr {$x + [dbu [lindex $macro_halo 0]] + [dbu 0.5]}]
  set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  $pin disconnect
  $pin connect [add_clock_buffer $name $macro_gate_buffer $gated_net $x $y]
  $gate setLocation [expr {round($x + [dbu 2.0])}] [expr {round($y)}]
  set trunk_x [expr {$trunk_x + $x / [llength $macro_gates]}]
  set trunk_y [expr {$trunk_y + $y / [llength $macro_gates]}]
}

# TRUNK
# The trunk hangs on the input of the register tree's root buffer, the last buffer before the
# tree's first split. The gate and the buffer behind it then bring the macro pins in with the
# registers at SS and a little after them at FF, whatever delay buffers the tree builder puts
# ahead of the root.
set chain [list $clock_net]
while {1} {
  set loads {}
  foreach iterm [[lindex $chain end] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
  lappend chain [[[lindex $loads 0] findITerm Y] getNet]
}
set feed [lindex $chain [expr {max(0, [llength $chain] - 2)}]]
set trunk [add_clock_buffer macros $macro_clock_buffer $feed $trunk_x $trunk_y]
foreach gate $macro_gates {
  [$gate findITerm CLK] connect $trunk
}
utl::info FLW 202 "Macro clock trunk fed from [$feed getName]."

# DETAILED PLACEMENT
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
set ::sdc_mode flow
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/4_cts_setup_ss_unrepaired.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/4_cts_hold_ff_unrepaired.txt

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# Freeing SLVT also frees the SLVT copies of the barred cells, so those are barred again
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -skip_last_gasp

# HOLD REPAIR
# SLVT only makes hold worse. The delay cells are barred elsewhere but are the cheapest way to
# add delay on the macro inputs.
set_dont_use *_ASAP7_75t_SL
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
# Latency and skew one corner at a time, since a report over both mixes their arrivals.
file delete $reports/4_cts_skew.txt $reports/4_cts_latency.txt
foreach corner [dict keys $timing_corners] {
  report_clock_skew -setup -scenes $corner >> $reports/4_cts_skew.txt
  report_clock_skew -hold -scenes $corner >> $reports/4_cts_skew.txt
  report_clock_latency -scenes $corner >> $reports/4_cts_latency.txt
}

# Register and macro arrivals at each corner, from the same procedure that sets the port budgets
set arrivals [dict get [::clock_arrival::latencies] clk]
set channel [open $reports/4_cts_arrivals.txt w]
foreach corner [dict keys $timing_corners] {
  foreach group {registers macros} {
    set times {}
    dict for {pin corners} $arrivals {
      set is_macro [expr {[[[$pin instance] cell] name] in $macro_masters}]
      if {$is_macro == ($group eq "macros")} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s %-9s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner $group [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
close $channel
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew input_pin} -digits 1 > $reports/4_cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/4_cts_hold_ff.txt
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 > $reports/4_cts_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

# Hold buffers are the cells that hold repair named hold*.
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set channel [open $reports/4_cts_hold_area.txt w]
puts $channel [format "cell area %.2f um2, hold buffers %.2f um2 (%.2f%%)" $cell_area $hold_area [expr {100 * $hold_area / $cell_area}]]
close $channel
write_db $build_dir/4_cts.odb
