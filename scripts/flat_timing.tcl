set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_count 8
set insertion_limit 595.0
set skew_limit 100.0
set tap_spread_limit 20.0
file mkdir $report_dir
set stem $report_dir/flat_${mode}_$corner
set summary [open $stem.txt w]
set failures 0

proc note {line} {
  global summary
  puts $line
  puts $summary $line
  flush $summary
}

proc judge {name passed figure} {
  global failures
  note [format "%-5s %-26s %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc pin_names {pins} {
  return [lmap pin $pins { get_full_name $pin }]
}

proc run_checks {} {
  global mode corner stem tree_built platform_dir slice_count insertion_limit skew_limit tap_spread_limit
  note "flat timing of rqa_top with eight rqa_slice copies, mode $mode, corner $corner"
  note "top netlist $::env(TOP_NETLIST), SPEF $::env(TOP_SPEF)"
  note "slice netlist $::env(SLICE_NETLIST), SPEF $::env(SLICE_SPEF)"

  # LIBRARIES
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach master {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }

  # NETLISTS
  # The slice's module is read as a netlist, never as its Liberty view, so the slices link flat.
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  suppress_msg 198 199
  link_design rqa_top

  # Physical-only cells have no Liberty and stay black boxes. Any other black box is an unlinked instance.
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
  }
  set slices 0
  for {set number 0} {$number < $slice_count} {incr number} {
    set cell [get_cells -quiet u_slice_$number]
    if {[llength $cell] && [get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "rqa_slice"} {
      incr slices
    }
  }
  judge linked-slices [expr {$slices == $slice_count}] "$slices of $slice_count slice instances linked to the slice netlist"
  judge unlinked-instances [expr {[llength $unlinked] == 0}] "[llength $unlinked] instances without a cell [lrange $unlinked 0 4]"

  # PARASITICS
  read_spef $::env(TOP_SPEF)
  for {set number 0} {$number < $slice_count} {incr number} {
    read_spef -path u_slice_$number $::env(SLICE_SPEF)
  }

  # A driver that reaches no load (an unused port or macro output) needs no parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set lines [split $annotation \n]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "report_parasitic_annotation printed no count"
  }
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unparsed line of report_parasitic_annotation: $line"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  judge parasitics [expr {[llength $missing] == 0}] \
    "[llength $missing] drivers with a load lack parasitics in full or in part ($listed unannotated and $partial partly annotated reported) [lrange $missing 0 4]"

  # CONSTRAINTS
  # Port budgets follow the mean register arrival once the trees exist.
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/rqa_top_$mode.sdc
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated register untimed in
  # shift mode. Test mode, which drives only the gates' SE, is left free there, so both of its values are timed.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    note "test_mode left free in shift mode, so the clock gates pass the clock"
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    note "clocks are ideal, because the inputs carry no clock tree"
  }
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "bad input $::env(CASE) applied"
    source $::env(CASE)
  }

  # UNCONSTRAINED ENDPOINTS
  with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend endpoints $name
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoint} $line]} {
      error "unparsed line of check_setup: $line"
    }
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained} $unconstrained -> counted] && $counted != [llength $endpoints]} {
    error "check_setup counted $counted unconstrained endpoints and listed [llength $endpoints]"
  }
  # In func mode the SDC takes every path from the scan inputs as false, since the chains carry no data there. In
  # shift mode test_mode, left free above, is static. An endpoint that only those inputs reach is listed, not failed.
  set static_inputs [dict get {func scan_in* shift test_mode} $mode]
  set static_only {}
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set starts [lmap start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs all] { get_full_name $start }]
    if {[llength $starts] && ![llength [lsearch -all -inline -not -glob $starts $static_inputs]]} {
      lappend static_only $name
    }
  }
  set endpoints [lmap name $endpoints { expr {$name in $static_only ? [continue] : $name} }]
  note "[llength $static_only] unconstrained endpoints reached only from $static_inputs: [lrange $static_only 0 8]"
  judge unconstrained [expr {[llength $endpoints] == 0}] "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 7]"

  # SETUP AND HOLD
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 20 -fields {slew cap input_pin} -digits 1 > ${stem}_$check.rpt
    judge $check [expr {$worst >= 0.0}] [format "worst %.1f ps, total %.1f ps, %d endpoints failing (%s)" \
      $worst $total $violations [file tail ${stem}_$check.rpt]]
  }

  # NEIGHBOUR LINKS
  # Each column's chain runs north: slice s+1 drives cand_in of slice s, and cand_in_ready of slice s returns to
  # the cand_out_ready of slice s+1. Slices 0 and 4 drive the column merge, which returns column_ready. Both pins of
  # a link lie on one net, so each link is found through its receiving pins, and its start is checked.
  set links {}
  foreach north {0 1 2 4 5 6} {
    set south [expr {$north + 1}]
    lappend links [list "slice $south to slice $north" u_slice_$south/* \
      [get_pins u_slice_$north/cand_in_* -filter "direction == input"]]
    lappend links [list "ready, slice $north to slice $south" u_slice_$north/* [get_pins u_slice_$south/cand_out_ready]]
  }
  foreach head {0 4} {
    lappend links [list "slice $head to merge" u_slice_$head/* [get_pins u_slice_$head/cand_out_* -filter "direction == output"]]
    lappend links [list "ready, merge to slice $head" u_merge.* [get_pins u_slice_$head/cand_out_ready]]
  }
  set link_report [open ${stem}_links.txt w]
  puts $link_report [format "%-28s %10s %10s  %s" link "hold ps" "setup ps" "worst hold path"]
  set worst_link 1e9
  set missing_links {}
  foreach link $links {
    lassign $link name sender pins
    set slack {}
    set path_text ""
    foreach side {min max} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend slack {}
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      if {![string match $sender $start]} {
        error "link $name starts at $start, outside $sender"
      }
      lappend slack [ps [$end slack]]
      if {$side eq "min"} {
        set path_text "$start -> [get_full_name [get_property $end endpoint]]"
      }
    }
    lassign $slack hold setup
    if {$hold eq ""} {
      lappend missing_links $name
      puts $link_report [format "%-28s %10s %10s  %s" $name none none "no timed path"]
      continue
    }
    set worst_link [expr {min($worst_link, $hold)}]
    set setup_text [expr {$setup eq "" || $corner ne "SS" ? "-" : [format %.1f $setup]}]
    puts $link_report [format "%-28s %10.1f %10s  %s" $name $hold $setup_text $path_text]
  }
  close $link_report
  note [string trimright [exec cat ${stem}_links.txt]]
  judge neighbour-hold [expr {![llength $missing_links] && $worst_link >= 0.0}] \
    [format "%d links, worst hold %.1f ps, %d without a timed path %s" [llength $links] $worst_link [llength $missing_links] $missing_links]

  if {$mode eq "func"} {
    clock_figures
  }
}

# The clock figures are nominal: the derates stand only for OCV in the timing checks above.
proc clock_figures {} {
  global tree_built slice_count insertion_limit skew_limit tap_spread_limit corner
  if {!$tree_built} {
    judge clock-figures 0 "not measured, the inputs carry no clock tree"
    return
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  # Skew is judged over the flip-flops and the macros. A lockup latch between scan segments is open while the clock is
  # low, so the segment after it sees half a period of hold margin and needs no balance with it; latches are listed.
  set sinks [all_registers -edge_triggered -clock clk -clock_pins]
  set latch_arrivals [lmap pin [all_registers -level_sensitive -clock clk -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  if {[llength $latch_arrivals]} {
    note [format "latches   %6d clock pins, earliest %7.1f ps, latest %7.1f ps (not judged)" [llength $latch_arrivals] \
      [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
  }
  set macro_pins {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_pins $pin
      }
    }
  }
  set macro_names [pin_names $macro_pins]
  set register_pins {}
  # Clock gates are no sinks of the tree.
  foreach pin $sinks {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_full_name $pin] ni $macro_names && ![string match ICG* $ref]} {
      lappend register_pins $pin
    }
  }
  set arrivals {}
  foreach group {registers macros} pins [list $register_pins $macro_pins] {
    set latest {-1e9 {}}
    set earliest {1e9 {}}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "NULL"} {
        error "no clk arrival at [get_full_name $pin]"
      }
      if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
      if {$arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
    }
    dict set arrivals $group [list [llength $pins] $earliest $latest]
    note [format "%-9s %6d clock pins, earliest %7.1f ps at %s, latest %7.1f ps at %s" $group [llength $pins] \
      {*}$earliest {*}$latest]
  }
  lassign [dict get $arrivals registers] count register_early register_late
  lassign [dict get $arrivals macros] macro_count macro_early macro_late
  set latest [expr {max([lindex $register_late 0], [lindex $macro_late 0])}]
  set earliest [expr {min([lindex $register_early 0], [lindex $macro_early 0])}]
  judge insertion [expr {$latest <= $insertion_limit}] [format "%.1f ps at %s, limit %.0f" $latest $corner $insertion_limit]
  set register_skew [expr {[lindex $register_late 0] - [lindex $register_early 0]}]
  judge skew [expr {$register_skew <= $skew_limit}] [format "%.1f ps over %d register clock pins at %s, limit %.0f" \
    $register_skew $count $corner $skew_limit]
  judge skew-with-macros [expr {$latest - $earliest <= $skew_limit}] [format "%.1f ps with the %d macro clock pins, limit %.0f" \
    [expr {$latest - $earliest}] $macro_count $skew_limit]

  # TAP ARRIVALS
  # A slice's clk pin has no timing node of its own, so its arrival is read at the first cells inside the slice.
  set taps {}
  for {set number 0} {$number < $slice_count} {incr number} {
    set loads [get_pins -quiet -of_objects [get_nets u_slice_$number/clk] -filter "direction == input"]
    set inside [lsearch -all -inline -glob [pin_names $loads] u_slice_$number/*]
    if {![llength $inside]} {
      error "no cell inside u_slice_$number on its clk net"
    }
    set arrival [tcl::mathfunc::min {*}[lmap name $inside { get_property [get_pins $name] arrival_max_rise }]]
    lappend taps $arrival
    note [format "tap u_slice_%d  %7.1f ps" $number $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  judge tap-spread [expr {$spread <= $tap_spread_limit}] [format "%.1f ps over the eight slice clk pins, limit %.0f" $spread $tap_spread_limit]
}

if {[catch run_checks message]} {
  note "FAIL  check stopped: $message"
  exit 1
}
note [expr {$failures ? "FLAT FAIL $mode $corner, $failures items" : "FLAT PASS $mode $corner"}]
close $summary
exit [expr {$failures ? 1 : 0}]
