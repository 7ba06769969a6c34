source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

set ::clock_tree_built 1
# A session that the router's incremental update stops (GRT-0183, below) writes its database and asks for a new
# session, which starts from that database and routes it anew.
set restart_db $build_dir/5_1_restart.odb
set restarted [expr {[info exists ::env(ROUTE_RESTART)] && $::env(ROUTE_RESTART)}]
open_stage [expr {$restarted ? $restart_db : "$build_dir/4_cts.odb"}]
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

if {$restarted} {
  detailed_placement
}

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
pin_access

# DETOURS AROUND THE CONFIGURATION MACROS
# No horizontal layer crosses the configuration macros, and the gap between them holds fewer
# tracks than the nets that want it. The router leaves the last few nets straight across the
# macros, so each of those nets gets a buffer in the open row above or below the column.

proc overflow_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

set column_bottom inf
set column_top -inf
set column_x 0.0
foreach macro [instances_of_master $config_master] {
  set box [$macro getBBox]
  set column_bottom [expr {min($column_bottom, [um [$box yMin]])}]
  set column_top [expr {max($column_top, [um [$box yMax]])}]
  set column_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}
set column_middle [expr {($column_bottom + $column_top) / 2}]
lassign $macro_halo halo_x halo_y

# A clock net that crosses gets a detour too. Its registers are then clocked later, which the
# timing repair below and the skew report take up. The router stops on overflow (GRT-0116), and
# its report then names the nets that overflow.
# A restarted session keeps the detours of the first and numbers new ones after them.
set detours [llength [get_cells -quiet detour_*]]
for {set round 0} {1} {incr round} {
  set report $reports/5_1_congestion_$round.rpt
  file delete $report
  if {![catch {global_route -congestion_report_file $report -verbose} message]} {
    break
  }
  set names [overflow_nets $report]
  if {$round == $detour_rounds || ![llength $names]} {
    error "global routing still overflows after $round rounds of detours: $message"
  }
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      utl::warn FLW 301 "Clock net $name crosses a configuration macro and gets a detour."
    }
    set pin_y 0.0
    set pins [$net getITerms]
    foreach iterm $pins {
      set box [$iterm getBBox]
      set pin_y [expr {$pin_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $pins]}]
    }
    set detour_y [expr {$pin_y > $column_middle ? $column_top + $halo_y + 1.0 : $column_bottom - $halo_y - 1.0}]
    insert_buffer -buffer_cell $detour_buffer -net $name -location [list $column_x $detour_y] \
      -buffer_name detour_$detours -net_name detour_net_$detours
    incr detours
  }

  # The whole design is routed again, because incremental routing of a congested result stops
  # with a heap underflow (GRT-0183).
  detailed_placement
}
utl::info FLW 302 "Global route clean after $round rounds with $detours detour buffers."
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/5_1_setup_ss_unrepaired.txt

# RESTART ON A HEAP UNDERFLOW
# The repairs below reroute each net that they change by the router's incremental maze route. On one netlist that
# stopped with a heap underflow (GRT-0183) on a plain signal net, and a second global route in the same session then
# stopped on GRT-0172. The repairs so far are kept: the database is written and the stage asks for a new session
# (exit code 3), which legalises the placement, routes the whole design again and repeats the repairs.
proc guarded_repair {script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[string match *GRT-0183* $message] || [string match -nocase "*heap underflow*" $message]} {
      utl::warn FLW 303 "Repair stopped in the incremental router ($message); restarting in a new session."
      write_db $::restart_db
      exit 3
    }
    error $message
  }
}

# ELECTRICAL REPAIR
guarded_repair {repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin}
guarded_repair {
  global_route -start_incremental
  detailed_placement
  file delete $reports/5_1_congestion_repair_design.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair_design.rpt
}
if {[llength [overflow_nets $reports/5_1_congestion_repair_design.rpt]]} {
  error "global routing overflows after repair design"
}

# TIMING REPAIR
estimate_parasitics -global_routing
# Freeing SLVT also frees the SLVT copies of the barred cells, so those are barred again
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
guarded_repair {repair_timing -setup -skip_last_gasp}
set_dont_use *_ASAP7_75t_SL

# HOLD REPAIR BY CLASS
# Each class is repaired to its own margin with the other class out of the repair. The hold exceptions exist only
# for these two repairs and are removed after each, so they never reach a later stage.
unset_dont_use $hold_cells
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set register_clocks [all_registers -clock_pins]
set_false_path -hold -from $data_inputs
guarded_repair {repair_timing -hold -hold_margin $route_hold_margin}
unset_path_exceptions -hold -from $data_inputs
set_false_path -hold -from $register_clocks
guarded_repair {repair_timing -hold -hold_margin $route_port_hold_margin}
unset_path_exceptions -hold -from $register_clocks
set_dont_use $hold_cells
guarded_repair {
  global_route -start_incremental
  detailed_placement
  file delete $reports/5_1_congestion_repair_timing.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
}
if {[llength [overflow_nets $reports/5_1_congestion_repair_timing.rpt]]} {
  error "global routing overflows after repair timing"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew input_pin} -digits 1 > $reports/5_1_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/5_1_hold_ff.txt

# ANTENNAS
# The technology LEF has no antenna rules and the kit has no diode cell, so repair runs only if
# the check ever finds a violation, and then stops for want of a diode.
if {[check_antennas -report_file $reports/5_1_antennas.txt]} {
  repair_antennas -iterations 5
}

write_db $build_dir/5_1_grt.odb
