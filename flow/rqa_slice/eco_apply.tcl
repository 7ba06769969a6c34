source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

read_timing_views
read_db $build_dir/5_route.odb
set channel [open $build_dir/5_3_eco_swaps.txt]
set text [string trim [read $channel]]
set swaps [expr {$text eq "" ? {} : [split $text \n]}]
close $channel
foreach swap $swaps {
  lassign $swap name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    error "ECO swap $swap names no instance or master"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 314 "[llength $swaps] threshold-voltage swaps applied to the routed slice."

# HOLD ON THE EXTRACTED SLICE
# The margins at global route do not cover a clock branch that routes heavier than estimated: in one of three routes
# the branch behind clkbuf_5_20__f_clk_regs carried 25.1 fF instead of 17.9 fF, and its 80 registers were clocked
# up to 27 ps later. Hold is therefore repaired here against extraction, where anything is still under the margin.
# The swaps keep every wire, so the extraction before them still holds. Only the nets of new or moved cells are
# routed again.
read_spef $build_dir/5_3_eco.spef
set ::clock_tree_built 1
set ::sdc_mode flow
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set worst_hold [sta::worst_slack -min]
set under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_repair_margin]]
puts [format "ECO HOLD on the extracted slice: worst %.1f ps, %d endpoints under %s ps, %d hold buffers" \
  $worst_hold $under $eco_hold_repair_margin [hold_buffers]]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold_extracted.txt

if {$under} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_global_routing_layer_adjustment $routing_layers $routing_adjustment
  global_route -start_incremental

  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_repair_margin
  set_dont_use $hold_cells

  # Cells that the repair left alone are locked, so the legalizer moves only the new ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a new, resized or moved cell loses its wires and is routed afresh.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      error "the hold repair removed $name"
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  puts "ECO HOLD repaired: [dict size $touched] nets to route again, [hold_buffers] hold buffers"
}

# The detailed route runs in sessions of its own, from this database, and only where the repair changed a net.
write_db $build_dir/5_3_eco_grt.odb
set channel [open $build_dir/5_3_eco_route.txt w]
puts $channel [expr {$under ? "route" : "none"}]
close $channel
