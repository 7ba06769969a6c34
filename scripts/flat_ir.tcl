set level $::env(LEVEL)
set tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set supply 0.7
set limits {slice 1.0 top 2.0 both 3.0}
set toggle_rate 0.2
set macro_power_mw {fakeregfile_128x64 1.2 fakeram7_256x32 0.6}
set slice_count 8
file mkdir $report_dir
set summary [open $report_dir/ir_$level.txt w]
set failures 0

proc note {line} {
  global summary
  puts $line
  puts $summary $line
  flush $summary
}

proc judge {name passed figure} {
  global failures
  note [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Runs the solver on one net and returns its worst drop in mV.
proc solve {net sources tag} {
  global report_dir supply
  set source_file $report_dir/${tag}_$net.vsrc
  set channel [open $source_file w]
  foreach source $sources {
    lassign $source x y size
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $channel
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $report_dir/${tag}_$net.csv
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop] || ![regexp {Total power\s*:\s*(\S+)\s*W} $text -> power]} {
    error "no IR report for $net in the solver's output"
  }
  return [list [expr {$drop * 1000.0}] [expr {$power * 1000.0}]]
}

# The worst drop in mV at the cells of the voltage file, leaving out the named instances.
proc cell_drop {net tag skip} {
  global report_dir supply
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set channel [open $report_dir/${tag}_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "unparsed line of the voltage file: $line"
    }
    if {[lindex $fields 0] in $skip} {
      continue
    }
    set worst [expr {max($worst, abs($reference - [lindex $fields 5]))}]
  }
  close $channel
  return [expr {$worst * 1000.0}]
}

proc read_views {corner} {
  global platform_dir
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach master {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Without a tree the clock nets stay ideal, so the cells' clock power is left out.
proc propagate_clocks {} {
  global tree_built
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    note "clocks are ideal, because the database has no clock tree"
  }
}

proc parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    note "parasitics from $::env(SPEF)"
  } else {
    estimate_parasitics -placement
    note "parasitics estimated from placement"
  }
}

# The top's M6 straps feed each slice through the M5 to M6 vias over its outline. Those vias, taken back into
# the slice's own coordinates, are the slice's sources. Copies whose vias fall alike share one set.
set slice_source_area {}

proc slice_sources {top_odb net} {
  global slice_source_area
  set database [odb::dbDatabase_create]
  odb::read_db $database $top_odb
  set block [[$database getChip] getBlock]
  set sets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rqa_slice"} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "[$inst getName] stands in $orient, and only R0 and MY are expected"
    }
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set local_x [microns [expr {$orient eq "R0" ? $x - $origin_x : $origin_x - $x}]]
        set local_y [microns [expr {$y - $origin_y}]]
        if {[llength $slice_source_area]} {
          lassign $slice_source_area left bottom right top
          if {$local_x < $left || $local_x > $right || $local_y < $bottom || $local_y > $top} {
            continue
          }
        }
        lappend points [list $local_x $local_y 0.3]
      }
    }
    set points [lsort -unique $points]
    if {![llength $points]} {
      error "no M5 to M6 via of $net over [$inst getName] in $top_odb"
    }
    dict lappend sets $points [$inst getName]
  }
  odb::dbDatabase_destroy $database
  return $sets
}

proc run_slice {} {
  global toggle_rate macro_power_mw limits supply failures slice_source_area
  read_views TT
  read_db $::env(ODB)
  set ::sdc_mode func
  read_sdc constraints/rqa_slice.sdc
  propagate_clocks
  parasitics

  # POWER
  set_power_activity -global -activity $toggle_rate -duty 0.5
  set scene [lindex [get_scenes] 0]
  set cells_mw [expr {1000.0 * [lindex [sta::design_power $scene] 3]}]
  set macros_mw 0.0
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    set power [dict get $macro_power_mw [get_property $inst ref_name]]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$power * 1e-3}]
    set macros_mw [expr {$macros_mw + $power}]
    set cells_mw [expr {$cells_mw - 1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]
  }
  note [format "slice power %.2f mW: cells %.2f mW at a toggle rate of %.2f, macros %.2f mW by the specification" \
    [expr {$cells_mw + $macros_mw}] $cells_mw $toggle_rate $macros_mw]
  note [format "power_mw %.3f" [expr {$cells_mw + $macros_mw}]]

  # IR DROP
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "bad input $::env(CASE) applied"
    source $::env(CASE)
  }
  foreach net {VDD VSS} {
    set worst 0.0
    set number 0
    dict for {sources copies} [slice_sources $::env(TOP_ODB) $net] {
      lassign [solve $net $sources slice_[incr number]] drop solver_mw
      note [format "%s %s: %.2f mV from %d sources, solver power %.2f mW" $net $copies $drop [llength $sources] $solver_mw]
      set worst [expr {max($worst, $drop)}]
    }
    note [format "drop_mv %s %.3f" $net $worst]
    set percent [expr {100.0 * $worst / 1000.0 / $supply}]
    judge "slice $net" [expr {$percent <= [dict get $limits slice]}] \
      [format "%.2f mV, %.2f%% of %.1f V, limit %.1f%%" $worst $percent $supply [dict get $limits slice]]
  }
}

# The bumps and their feed points on the M9 straps.
source flow/lib/bumps.tcl

proc run_top {} {
  global toggle_rate limits supply slice_count report_dir failures bump_area
  read_views TT
  read_liberty $::env(SLICE_LIB)
  read_db $::env(ODB)
  # Cells added after the floorplan, such as the H-tree's, can reach here with their supply pins unconnected, and the
  # solver would leave their current out.
  global_connect
  read_sdc constraints/rqa_top_func.sdc
  propagate_clocks
  parasitics

  # The platform gives M8 and M9 no resistance. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The solver draws a slice's whole current from the middle of each of its M5 strap pins, so with their real
  # resistance the top would count the straps a second time and crowd the current at mid-height. M5 is made nearly
  # ideal here because the slice's run takes its drop from the M5 to M6 vias down. The top's own M5 straps are short
  # segments between M6 straps and lose their resistance too.
  set_layer_rc -layer M5 -resistance 1e-7

  # SLICE FIGURES
  set slice_figures [exec cat $::env(SLICE_FIGURES)]
  if {![regexp -line {^power_mw (\S+)$} $slice_figures -> slice_mw]} {
    error "no slice power in $::env(SLICE_FIGURES)"
  }
  foreach net {VDD VSS} {
    if {![regexp -line "^drop_mv $net (\\S+)\$" $slice_figures -> slice_drop($net)]} {
      error "no slice drop for $net in $::env(SLICE_FIGURES)"
    }
  }

  # POWER
  set_power_activity -global -activity $toggle_rate -duty 0.5
  set slice_names {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "rqa_slice"} {
      lappend slice_names [[sta::sta_to_db_inst $inst] getName]
      set_pdnsim_inst_power -inst [lindex $slice_names end] -power [expr {$slice_mw * 1e-3}]
    }
  }
  if {[llength $slice_names] != $slice_count} {
    error "the top holds [llength $slice_names] slices, not $slice_count"
  }
  set top_mw [expr {1000.0 * [lindex [sta::design_power [lindex [get_scenes] 0]] 3]}]
  note [format "top power %.2f mW: own cells %.2f mW at a toggle rate of %.2f, eight slices at %.2f mW" \
    [expr {$top_mw + $slice_count * $slice_mw}] $top_mw $toggle_rate $slice_mw]

  # IR DROP
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "bad input $::env(CASE) applied"
    source $::env(CASE)
  }
  foreach net {VDD VSS} {
    set sources [bump_sources $net]
    lassign [solve $net $sources top] drop solver_mw
    note [format "%s top: %.2f mV from %d bumps, solver power %.2f mW, %.2f mV at the top's own cells" \
      $net $drop [llength $sources] $solver_mw [cell_drop $net top $slice_names]]
    set percent [expr {100.0 * $drop / 1000.0 / $supply}]
    judge "top $net" [expr {$percent <= [dict get $limits top]}] \
      [format "%.2f mV, %.2f%% of %.1f V, limit %.1f%%" $drop $percent $supply [dict get $limits top]]
    set total [expr {$drop + $slice_drop($net)}]
    set percent [expr {100.0 * $total / 1000.0 / $supply}]
    judge "slice and top $net" [expr {$percent <= [dict get $limits both]}] \
      [format "%.2f mV (slice %.2f + top %.2f), %.2f%% of %.1f V, limit %.1f%%" $total $slice_drop($net) $drop \
        $percent $supply [dict get $limits both]]
  }
}

if {[catch {run_$level} message]} {
  note "FAIL  check stopped: $message"
  exit 1
}
note [expr {$failures ? "IR FAIL $level, $failures items" : "IR PASS $level"}]
close $summary
exit [expr {$failures ? 1 : 0}]
