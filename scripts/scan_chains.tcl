read_db $::env(ODB)
set block [ord::get_db_block]

# NETLIST
# The H-tree names each net after its driver, and Verilog keeps nets and instances in one name space, so on a
# database from before the final stage such a net is renamed here as the final stage does it.
source flow/rqa_top/net_names.tcl
rename_instance_nets

# Taps, fillers and other cells without a signal pin have no model and stay out.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# CHILD CHAINS
# A hardened child's chains come from the table that this script wrote for the child's database.
set child_chains {}
if {[info exists ::env(CHILD_CHAINS)] && $::env(CHILD_CHAINS) ne ""} {
  set channel [open $::env(CHILD_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} continue
    set fields [dict create {*}[lrange $line 2 end]]
    dict set child_chains [lindex $line 1] $fields
  }
  close $channel
}

# ELEMENTS
# R and F are flops on the rising and falling edge, L and H latches open while the clock is low
# and high, N an inverter. Buffers pass unrecorded.
proc element_of {master_name} {
  switch -regexp -- $master_name {
    {^SDFH}           { return R }
    {^SDFL}           { return F }
    {^DLL}            { return L }
    {^DHL}            { return H }
    {^(INV|CKINV)}    { return N }
    {^(BUF|HB)}       { return "" }
  }
  return ?
}

proc is_scan_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [string match scan_in* $pin]
  }
  return [expr {$pin eq "SI"}]
}

# Breadth-first search from a net to the next scan input or scan_out port, through at most
# twelve buffers, inverters or lockup latches. Returns the kind, the target and the cells passed.
# The top's links cross up to 450 um of spine, where repair puts a buffer about every 100 um.
proc next_link {net output_port} {
  set frontier [list [list $net {}]]
  for {set depth 0} {$depth <= 12} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry current passed
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [is_scan_sink $iterm]} {
          return [list sink $iterm $passed]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match "$output_port\\\[*" [$bterm getName]]} {
          return [list port [$bterm getName] $passed]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        set element [element_of [[$inst getMaster] getName]]
        if {$element eq "?" || $element in {R F}} continue
        if {$element in {L H} && [[$iterm getMTerm] getName] ne "D"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_frontier [list [$output getNet] [concat $passed [list $inst]]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# Delay in shift cycles from a bit driven just after a rising edge to its sample just before a
# later rising edge, counted in half cycles. A rising edge is an even count.
proc shift_delay {elements} {
  set half 0
  foreach element [split $elements ""] {
    switch $element {
      R { set half [expr {($half / 2 + 1) * 2}] }
      F { set half [expr {$half % 2 ? $half + 2 : $half + 1}] }
      L { set half [expr {$half % 2 ? $half : $half + 1}] }
      H { set half [expr {$half % 2 ? $half + 1 : $half}] }
    }
  }
  return [expr {$half / 2}]
}

# TRACE
set input_port [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
set output_port [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[element_of [[$inst getMaster] getName]] in {R F}} {
    incr scan_flops
  }
}
set children {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend children [$inst getName]
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$input_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]

set table [open $::env(CHAINS) w]
set failures 0
set own_flops_on_chains 0
set child_segments {}
foreach index $ports {
  set net [[$block findBTerm "$input_port\[$index\]"] getNet]
  set elements ""
  set own 0
  set end ""
  set visited {}
  while {$net ne "NULL"} {
    set link [next_link $net $output_port]
    if {$link eq ""} break
    lassign $link kind target passed
    foreach inst $passed {
      append elements [element_of [[$inst getMaster] getName]]
    }
    if {$kind eq "port"} {
      set end $target
      break
    }
    set inst [$target getInst]
    if {[dict exists $visited [$inst getName]/[[$target getMTerm] getName]]} break
    dict set visited [$inst getName]/[[$target getMTerm] getName] 1

    # A child's chain is taken whole from its table.
    if {[[$inst getMaster] isBlock]} {
      set pin [[$target getMTerm] getName]
      if {![dict exists $child_chains $pin]} {
        puts "FAIL chain $index enters [$inst getName]/$pin, which has no chain table"
        break
      }
      append elements [dict get $child_chains $pin elements]
      lappend child_segments [$inst getName]/$pin
      set exit [$inst findITerm [dict get $child_chains $pin out]]
      set net [$exit getNet]
      continue
    }
    set element [element_of [[$inst getMaster] getName]]
    append elements $element
    incr own
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set net [[$inst findITerm $output] getNet]
  }
  set flops [regexp -all {[RF]} $elements]
  set latches [regexp -all {[LH]} $elements]
  set inverters [regexp -all N $elements]
  set delay [shift_delay $elements]
  if {$end eq ""} {
    puts "FAIL chain $index from $input_port\[$index\] ends after $flops flops without reaching $output_port"
    incr failures
  } elseif {$end ne "$output_port\[$index\]"} {
    puts "FAIL chain $index from $input_port\[$index\] ends on $end"
    incr failures
  }
  if {[string first ? $elements] >= 0} {
    puts "FAIL chain $index passes a cell that is neither buffer, inverter, latch nor scan flop"
    incr failures
  }
  incr own_flops_on_chains $own

  # Every scan flop drives the chain from QN, so a chain must invert exactly when it holds an
  # odd number of flops. Inverters on the links are listed but not counted, so an odd number
  # of them shows as a wrong polarity in simulation.
  set polarity [expr {$flops % 2}]
  puts $table [list chain "$input_port\[$index\]" out $end delay $delay polarity $polarity \
    flops $flops latches $latches inverters $inverters elements $elements]
  puts [format "chain %-12s to %-13s %5d flops, %d latches, %d inverters on links, expect %d cycles, %s" \
    "$input_port\[$index\]" $end $flops $latches $inverters $delay [expr {$polarity ? "inverted" : "true"}]]
}
close $table

# COVERAGE
# Every scan flop of this level lies on a chain, and every chain of every child is used once.
if {![llength $ports]} {
  puts "FAIL no $input_port ports"
  incr failures
}
if {$scan_flops == 0 || $own_flops_on_chains != $scan_flops} {
  puts "FAIL $own_flops_on_chains of $scan_flops scan flops of this level lie on a chain"
  incr failures
}
set expected_segments [expr {[llength $children] * [dict size $child_chains]}]
if {[llength $child_segments] != $expected_segments || [llength [lsort -unique $child_segments]] != $expected_segments} {
  puts "FAIL [llength [lsort -unique $child_segments]] of $expected_segments chains of [llength $children] children are used"
  incr failures
}
puts "$own_flops_on_chains scan flops on [llength $ports] chains, [llength $child_segments] child chains"
if {$failures} {
  exit 1
}
