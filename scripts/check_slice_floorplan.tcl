source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source $::env(SETUP)
read_db $::env(ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {name passed figure} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Fillers of the routed slice only fill the rows, so they stay out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
judge utilization [expr {$utilization >= 50.0 && $utilization <= 58.0}] \
  [format "%.1f%% of the core (target 54, window 50 to 58)" $utilization]

# MACROS
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
  lappend keepouts $keepout
}
set intrusions 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intrusions
    }
  }
}
judge keep-outs [expr {$intrusions == 0}] "$intrusions cells inside a macro keep-out of $halo_x x $halo_y um"

set clashes 0
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr clashes
  }
  foreach second $macros {
    if {$first ne $second && [overlaps $box [$second getBBox]]} {
      incr clashes
    }
  }
}
judge macro-placement [expr {$clashes == 0 && [llength $macros] == 6}] "[llength $macros] macros, $clashes outside the core or overlapping"

# Every signal pin of a macro must lie in the east half of its outline.
set turned {}
foreach macro $macros {
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < 2 * $middle} {
      lappend turned [$macro getName]
      break
    }
  }
}
judge macro-orientation [expr {![llength $turned]}] "pins face east on [expr {[llength $macros] - [llength $turned]}] of [llength $macros] macros $turned"

set bank_lefts {}
foreach bank [instances_of_master $bank_master] {
  lappend bank_lefts [[$bank getBBox] xMin]
}
set bank_column [expr {[llength [lsort -unique $bank_lefts]] == 1 && [lindex $bank_lefts 0] == [$core xMin]}]
set config_middles {}
set config_bottom [$core yMax]
set config_top [$core yMin]
foreach config [instances_of_master $config_master] {
  set box [$config getBBox]
  lappend config_middles [expr {([$box xMin] + [$box xMax]) / 2}]
  set config_bottom [expr {min($config_bottom, [$box yMin])}]
  set config_top [expr {max($config_top, [$box yMax])}]
}
set config_share [expr {100.0 * ([lindex $config_middles 0] - [$core xMin]) / [$core dx]}]
set config_offset [um [expr {abs(($config_bottom + $config_top) - ([$core yMin] + [$core yMax])) / 2}]]
judge macro-columns [expr {$bank_column && [llength [lsort -unique $config_middles]] == 1 && abs($config_share - 40) <= 5 && $config_offset <= 1.0}] \
  [format "banks on the west edge: %s, configuration column at %.1f%% of the width, %.2f um off centre" \
    [expr {$bank_column ? "yes" : "no"}] $config_share $config_offset]

# PINS
set east [$die xMax]
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$box xMax] != $east || [$layer getName] ne "M4"} {
    lappend misplaced [$bterm getName]
  }
  dict set heights [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
judge pin-side [expr {![llength $misplaced]}] "[expr {[dict size $heights] - [llength $misplaced]}] of [dict size $heights] signal pins on the east edge in M4 [lrange $misplaced 0 5]"

set groups {cand_in_* cfg_* upd_* clk cand_out_*}
set previous_top -1
set in_order 1
foreach group $groups {
  set ys {}
  dict for {name y} $heights {
    if {[string match $group $name]} {
      lappend ys $y
    }
  }
  if {![llength $ys]} {
    set in_order 0
    continue
  }
  if {[tcl::mathfunc::min {*}$ys] <= $previous_top} {
    set in_order 0
  }
  set previous_top [tcl::mathfunc::max {*}$ys]
}
set clock_offset [um [expr {abs(2 * [dict get $heights clk] - [$die yMin] - [$die yMax]) / 2}]]
judge pin-order [expr {$in_order && $clock_offset <= 1.0}] \
  [format "south to north %s, clk %.2f um from mid-height" [expr {$in_order ? "in order" : "out of order"}] $clock_offset]

# SCAN
set plain {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    lappend plain [$inst getName]
  }
}
judge scan-swap [expr {![llength $plain] && [llength $scan_flops]}] "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 5]"

# Follows each chain from its scan_in port through scan flops to its scan_out port,
# looking through the buffers that repair and port buffering put on the way.
proc chain_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [chain_successor [$output getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

set chained 0
set chain_lengths {}
set chains_closed 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {[set stage [chain_successor $net 4]] ne "" && $length <= [llength $scan_flops]} {
    lassign $stage kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    set chains_closed 0
  }
  lappend chain_lengths $length
  incr chained $length
}
judge scan-chains [expr {$chains_closed && $chained == [llength $scan_flops]}] \
  "chains of $chain_lengths flops, [expr {$chains_closed ? "each from scan_in to its scan_out" : "not all closed"}]"

# LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
}
set supply_top [expr {[llength $supply_layers] ? [tcl::mathfunc::max {*}$supply_layers] : 0}]
set tech [ord::get_db_tech]
set routing_ok [expr {[[$tech findLayer $min_routing_layer] getRoutingLevel] >= 1 && $max_routing_layer eq "M5" \
  && [[$tech findLayer $min_routing_layer] getRoutingLevel] < [[$tech findLayer $max_routing_layer] getRoutingLevel]}]
judge routing-layers $routing_ok "signals on $min_routing_layer to $max_routing_layer (allowed M1 to M5, top M5)"
judge supply-layers [expr {$supply_top_layer eq "M5" && $supply_top == 5}] "supply pins on $supply_top_layer, grid up to M$supply_top (required M5)"
judge pin-layer [expr {$pin_layer eq "M4"}] "signal pins on $pin_layer (required M4)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
