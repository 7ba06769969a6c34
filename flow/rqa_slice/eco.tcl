source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# EXTRACTED TIMING
# The port budgets take a register near the mean clock arrival, so the SDC is read after the extracted parasitics,
# as sign-off reads it. Read earlier, the reference register is chosen on unloaded clock wires.
read_timing_views
read_db $build_dir/5_route.odb
set_thread_count $route_threads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
set ::clock_tree_built 1
set ::sdc_mode flow
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc report_slack {stage} {
  puts [format "ECO %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, slew violations %d" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count]]
}
report_slack "on the routed slice"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical_before.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_3_eco_setup_before.txt

# THRESHOLD VOLTAGE SWAPS
# The ECO changes only the threshold voltage of cells. The flavours share their footprint and pins, so the routed
# wires stay as they are and no net is routed again. Extraction drops the router's patches from this session's
# database, so the swaps are written out and applied to the routed database in a session of their own.
set swaps {}
proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL faster]} {
    return 0
  }
  set ::original([$inst getName]) $name
  $inst swapMaster [[ord::get_db] findMaster $faster]
  lappend ::swaps [list [$inst getName] $faster]
  return 1
}

proc driver_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CLOCK EDGES
# A register at the far end of a long leaf wire gets a slow clock edge, so the leaf buffer takes the fastest flavour.
set swapped 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin slew_max_rise] > $eco_clock_slew} {
    set driver [driver_of $pin]
    if {$driver ne "NULL"} {
      incr swapped [faster_flavour $driver]
    }
  }
}
utl::info FLW 311 "$swapped clock buffers with a slow edge at a register take the SLVT flavour."

# SLEW
set swapped 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $eco_max_slew} {
      set driver [driver_of $pin]
      if {$driver ne "NULL"} {
        incr swapped [faster_flavour $driver]
      }
    }
  }
}
utl::info FLW 312 "$swapped drivers of slow edges take the SLVT flavour."

# SETUP
# Every cell on a path within the margin takes the fastest flavour, worst paths first, for a few rounds. The resizer's
# own swaps need a global route in the session, which a routed database read from disk does not hold.
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {![[$inst getMaster] isBlock]} {
        incr swapped [faster_flavour $inst]
      }
    }
  }
  utl::info FLW 313 "Setup round $round: $swapped cells on paths within $eco_setup_margin ps take the SLVT flavour."
  if {!$swapped} {
    break
  }
}
report_slack "after the swaps"

# HOLD GUARD
# A faster cell also shortens the hold paths through it: a scan flop swapped for setup made the hold of its
# neighbour's scan input miss at FF. Every swapped cell on a hold path under the margin takes its own flavour back.
set undone {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  foreach point [get_property $path_end points] {
    # A path's first point may be a port, which belongs to no cell.
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[info exists original($name)] && $name ni $undone} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $original($name)]
      lappend undone $name
    }
  }
}
set kept {}
foreach swap $swaps {
  if {[lindex $swap 0] ni $undone} {
    lappend kept $swap
  }
}
set swaps $kept
utl::info FLW 315 "[llength $undone] swapped cells on hold paths within $eco_hold_margin ps take their own flavour back."
report_slack "after the hold guard"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_3_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold.txt

set channel [open $build_dir/5_3_eco_swaps.txt w]
puts $channel [join $swaps \n]
close $channel
