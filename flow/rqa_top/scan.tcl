source flow/lib/scan.tcl

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The branch that the H-tree script gives a flop's clock pin: its spine bank's row pair, the merge, or the band.
proc clock_branch {inst merge_pattern} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {pair_(\d)$} [$group getName] -> pair]} {
    return spine_$pair
  }
  if {[string match $merge_pattern [string map {\\ {}} [$inst getName]]]} {
    return merge
  }
  return band
}

# Strips from the south or north edge of the flops, run alternately west to east and east to west.
proc serpentine {flops strip_height from} {
  set heights [lmap flop $flops { lindex $flop 2 }]
  set south [tcl::mathfunc::min {*}$heights]
  set north [tcl::mathfunc::max {*}$heights]
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set strip [expr {int(($from eq "south" ? $y - $south : $north - $y) / $strip_height)}]
    lappend ordered [list $inst $strip [expr {$strip % 2 ? -$x : $x}]]
  }
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap entry $ordered { lindex $entry 0 }]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The output port leaves its tie-off for the end of the chain.
proc join_output_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net eq "NULL"} {
    return
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_if_unloaded [$iterm getInst]
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }
}

proc lockup_latch {master name clock data location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $output
  return $output
}

# SWAP
# Each plain flop becomes its scan twin under the same name, and keeps its spine bank group. Flops that match
# keep_patterns (the synchronizers) stay as they are and off the chains, as do the reset synchronizers, whose
# asynchronous-reset flops have no scan twin.
proc scan_swap_top_flops {swap_pairs enable_port keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set kept 0
  set unmatched $keep_patterns
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set base [master_base $master_name]
    if {![dict exists $swap_pairs $base]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set keep 1
        set unmatched [lsearch -all -inline -not -exact $unmatched $pattern]
      }
    }
    if {$keep} {
      incr kept
      continue
    }
    set scan_master [$db findMaster [master_variant $master_name [dict get $swap_pairs $base]]]
    if {$scan_master eq "NULL"} {
      error "no scan twin of $master_name"
    }
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $unmatched]} {
    error "no flop matches $unmatched"
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  utl::info FLW 111 "Swapped $swapped flops for scan flops, kept $kept synchronizer flops and [expr {$plain - $kept}] without a scan twin."
  return $swapped
}

# STITCH
# Chain N runs from scan_in[N] through slice N's four chains, as the RTL joins them, and then through its share of
# the top's own clk flops, branch by branch from the slice to scan_out[N] on the north edge. Each flop goes to the
# nearest slice clk pin that has room left, and every chain has room for an equal share. The apb_chain holds the
# pclk flops alone.
#
# Lockup latches hold each bit for half a cycle where the chain passes to another clock branch. The latch after a
# slice, scan_lockup_slice_N, belongs on slice N's tap, and the H-tree script has to move its clock pin there. Every
# other latch takes the branch of the flop ahead of it. It joins that flop's spine bank group or, on the merge
# branch, takes the merge prefix in its name, because the H-tree script sorts clock sinks by group and name.
proc scan_stitch_top_chains {slice_master main_clock apb_clock apb_chain strip_height lockup_cell merge_pattern} {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "no lockup latch $lockup_cell"
  }
  set main_net [port_net $main_clock]
  set apb_net [port_net $apb_clock]

  # SLICE CLOCK PINS
  set numbered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      lappend numbered [list $number $inst]
    }
  }
  set slices [concat {*}[lsort -integer -index 0 $numbered]]
  set chain_count [dict size $slices]
  if {$chain_count == 0 || $apb_chain < $chain_count} {
    error "found $chain_count slices for the pclk chain $apb_chain"
  }

  # FLOPS BY CLOCK
  set main_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [instance_centre $inst] x y
    if {$clock eq $main_net} {
      lappend main_flops [list $inst $x $y [clock_branch $inst $merge_pattern]]
    } elseif {$clock eq $apb_net} {
      lappend apb_flops [list $inst $x $y]
    } else {
      error "scan flop [$inst getName] is clocked by neither $main_clock nor $apb_clock"
    }
  }

  # SHARES
  set distances {}
  set index 0
  foreach flop $main_flops {
    lassign $flop inst x y
    dict for {number slice} $slices {
      lassign [instance_centre [$slice findITerm clk]] pin_x pin_y
      lappend distances [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $index $number]
    }
    incr index
  }
  set room [expr {int(ceil(double([llength $main_flops]) / $chain_count))}]
  set taken {}
  set members {}
  dict for {number slice} $slices {
    dict set members $number {}
  }
  foreach entry [lsort -real -index 0 $distances] {
    lassign $entry distance index number
    if {[dict exists $taken $index] || [llength [dict get $members $number]] >= $room} continue
    dict set taken $index 1
    dict lappend members $number [lindex $main_flops $index]
  }

  # MAIN CHAINS
  dict for {number slice} $slices {
    set previous [output_net $slice "scan_out\[3\]"]
    set branches {}
    foreach flop [dict get $members $number] {
      dict lappend branches [lindex $flop 3] [lrange $flop 0 2]
    }
    set latches 0
    if {[dict size $branches]} {
      # The latch stands in the spine beside the slice's clk pin, where the tap is.
      lassign [instance_centre [$slice findITerm clk]] pin_x pin_y
      set die [$block getDieArea]
      set spine_side [expr {$pin_x < [ord::dbu_to_microns [$die xMax]] / 2 ? 1 : -1}]
      set location [list [ord::microns_to_dbu [expr {$pin_x + 2.0 * $spine_side}]] [ord::microns_to_dbu $pin_y]]
      set previous [lockup_latch $lockup_master scan_lockup_slice_$number $main_net $previous $location]
      incr latches
    }

    set order {}
    dict for {branch flops} $branches {
      set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops]}]
      lappend order [list $branch $mean_y]
    }
    set launch NULL
    foreach entry [lsort -real -index 1 $order] {
      if {$launch ne "NULL"} {
        set name scan_lockup_${number}_$latches
        if {[clock_branch $launch $merge_pattern] eq "merge"} {
          set name [string map [list * $name] $merge_pattern]
        }
        set previous [lockup_latch $lockup_master $name $main_net $previous [$launch getLocation]]
        set group [$launch getGroup]
        if {$group ne "NULL"} {
          $group addInst [$block findInst $name]
        }
        incr latches
      }
      foreach launch [serpentine [dict get $branches [lindex $entry 0]] $strip_height south] {
        [$launch findITerm SI] connect $previous
        set previous [output_net $launch QN]
      }
    }

    join_output_port "scan_out\[$number\]" $previous
    utl::info FLW 112 "Scan chain $number holds the four chains of [$slice getName],\
      [llength [dict get $members $number]] own flops on [dict size $branches] branches and $latches lockup latches."
  }

  # PCLK CHAIN
  if {![llength $apb_flops]} {
    error "no scan flops on $apb_clock"
  }
  set previous [port_net "scan_in\[$apb_chain\]"]
  foreach inst [serpentine $apb_flops $strip_height north] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  join_output_port "scan_out\[$apb_chain\]" $previous
  utl::info FLW 113 "Scan chain $apb_chain holds [llength $apb_flops] $apb_clock flops."
}
