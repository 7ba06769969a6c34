source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
source scripts/power_names.tcl

foreach variable {ODB VCD SHADOW_LOG REPORT} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)] && $variable ne "REPORT"} {
    error "no file in $variable"
  }
}
set vcd_scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "power_shadow/u_shadow"}]
set min_annotated 0.95                 ;# share of pins, as the sign-off power check asks of its workload

# SHADOW RUN
set channel [open $::env(SHADOW_LOG)]
set shadow_log [read $channel]
close $channel
if {![regexp -line {^power window (\S+) from (\S+) ns to (\S+) ns$} $shadow_log -> window window_start window_end]} {
  error "no activity window in $::env(SHADOW_LOG)"
}
if {![regexp -line {^power shadow: (\d+) cycles compared, (\d+) mismatches$} $shadow_log -> compared mismatches]} {
  error "no output check in $::env(SHADOW_LOG)"
}
set idle_differs [expr {[regexp -line {^power shadow: data under a low valid differs in (\d+) cycles$} $shadow_log -> cycles] ? $cycles : "?"}]
if {$compared == 0 || $mismatches > 0} {
  error "the shadow netlist differs from slice 0 in $mismatches of $compared cycles, so its activity is not the slice's"
}

# DESIGN AT TT
suppress_message STA 1212
foreach lib [concat [kit_libs TT $cell_vts] [macro_libs]] {
  read_liberty $lib
}
read_db $::env(ODB)
set stage [file rootname [file tail $::env(ODB)]]
set ::sdc_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# A database from before the clock tree stage has an ideal clock, and the tree's own power is missing from the figures.
set tree_built [expr {![regexp {^[123]_} $stage]}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
set original [use_plain_names]
read_vcd -scope $vcd_scope $::env(VCD)
restore_names $original

set pins 0
set origins {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
# The timer gives a pin that carries an ungated clock the clock's own activity, whatever the dump says,
# and that is what the dump holds for such a pin. Gated clock pins keep the dump's activity.
foreach origin {vcd clock} {
  dict incr origins $origin 0
}
set annotated [expr {[dict get $origins vcd] + [dict get $origins clock]}]
set share [expr {$pins ? double($annotated) / $pins : 0.0}]

# GROUPS
# The groups follow the sign-off power check: a cell with a clock on an output is clock, a register
# is sequential, a macro is macro, and the rest is combinational.
set macro_added_mw {}
set channel [open signoff/rqa_slice.limits.toml]
foreach line [split [read $channel] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master figure]} {
    dict set macro_added_mw $master $figure
  }
}
close $channel

proc drives_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
foreach group {clock sequential combinational macro} {
  dict set power $group {0.0 0.0 0.0 0.0}
}
set macros_added 0.0
set macro_rows {}
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set master [get_property $inst ref_name]
  if {[dict exists $macro_added_mw $master]} {
    set group macro
    lappend macro_rows $inst $master [sta::instance_power $inst $scene]
    set macros_added [expr {$macros_added + [dict get $macro_added_mw $master]}]
  } elseif {[drives_clock $inst]} {
    set group clock
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group sequential
  } else {
    set group combinational
  }
  set sums {}
  foreach sum [dict get $power $group] figure [sta::instance_power $inst $scene] {
    lappend sums [expr {$sum + $figure * 1e3}]
  }
  dict set power $group $sums
}

# REPORT
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Slice power at TT, stage $stage, [file normalize $::env(ODB)]"
puts $report "parasitics $parasitics, clock [expr {$tree_built ? "propagated" : "ideal (no tree yet)"}]"
puts $report "workload window $window, $window_start ns to $window_end ns"
puts $report "shadow netlist against slice 0: $compared cycles compared, $mismatches mismatches,\
  data under a low valid differs in $idle_differs cycles"
puts $report [format "pins with activity: %d of %d (%.1f%%), %d from the dump and %d from the clock, the others by origin: %s" \
  $annotated $pins [expr {100.0 * $share}] [dict get $origins vcd] [dict get $origins clock] \
  [dict remove $origins vcd clock]]
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "group (mW)" internal switching leakage total]
set total {0.0 0.0 0.0 0.0}
foreach group {clock sequential combinational macro} {
  puts $report [format "%-28s %10.3f %10.3f %10.3f %10.3f" $group {*}[dict get $power $group]]
  set sums {}
  foreach sum $total figure [dict get $power $group] {
    lappend sums [expr {$sum + $figure}]
  }
  set total $sums
}
puts $report [format "%-28s %10s %10s %10s %10.3f" "macro figures added" "" "" "" $macros_added]
set macro_mw [expr {[lindex [dict get $power macro] 3] + $macros_added}]
set power_mw [expr {[lindex $total 3] + $macros_added}]
puts $report [format "%-28s %10.3f %10.3f %10.3f %10.3f" total {*}[lrange $total 0 2] $power_mw]
puts $report ""
puts $report [format "power_mw %.2f, macro_power_mw %.2f (%.1f%% of the total)" \
  $power_mw $macro_mw [expr {100.0 * $macro_mw / $power_mw}]]
puts $report [format "clock_power_mw %.2f, sequential_power_mw %.2f, combinational_power_mw %.2f, leakage_power_mw %.2f" \
  [lindex [dict get $power clock] 3] [lindex [dict get $power sequential] 3] [lindex [dict get $power combinational] 3] \
  [lindex $total 2]]
puts $report ""
puts $report [format "%-34s %-20s %10s   %s" "macro instance" master "Liberty mW" "clock pins, share of cycles clocked"]
set period_ns [expr {$clock_period_ps / 1000.0}]
foreach {inst master figures} $macro_rows {
  set rates {}
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk rclk wclk}} {
      lappend rates [format "%s %.3f" $name [expr {[lindex [get_property $pin activity] 0] * $period_ns * 1e-9 / 2.0}]]
    }
  }
  puts $report [format "%-34s %-20s %10.3f   %s" [string map {\\ {}} [get_full_name $inst]] $master \
    [expr {[lindex $figures 3] * 1e3}] [join $rates ", "]]
}
puts $report ""
puts $report "The timer's own groups, before the macro figures are added:"
close $report
report_power -digits 5 >> $::env(REPORT)

# VERDICT
if {$share < $min_annotated} {
  error [format "only %d of %d pins (%.1f%%) took their activity from the dump in scope %s or the clock" \
    $annotated $pins [expr {100.0 * $share}] $vcd_scope]
}
