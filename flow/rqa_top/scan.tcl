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

# Splits count items among takers in proportion to what each still needs, by largest remainder, never beyond a need.
proc proportional_split {count needs} {
  set total [tcl::mathop::+ 0 {*}$needs]
  set takes {}
  set remainders {}
  set index 0
  foreach need $needs {
    set exact [expr {$total ? double($count) * $need / $total : 0.0}]
    set take [expr {min(int($exact), $need)}]
    lappend takes $take
    lappend remainders [list $index [expr {$exact - $take}]]
    incr index
  }
  set left [expr {$count - [tcl::mathop::+ 0 {*}$takes]}]
  while {$left > 0} {
    set given 0
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
      set index [lindex $entry 0]
      if {$left == 0} break
      if {[lindex $takes $index] < [lindex $needs $index]} {
        lset takes $index [expr {[lindex $takes $index] + 1}]
        incr left -1
        incr given
      }
    }
    if {!$given} {
      error "no room for $left of $count flops"
    }
  }
  return $takes
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# STITCH
# Chain N runs from scan_in[N] through slice N's four chains, as the RTL joins them, then through a share of the
# top's own clk flops along its path to scan_out[N]: north up its side of the spine from slice N, then west along the
# north band to the scan ports. The flops are swept along that corridor in strips, up the spine and then along the
# band. Each strip is cut across the corridor into runs, one for every chain that has joined by then, in the order
# of the chains' lanes and in proportion to the flops each chain still needs. A chain joins at its slice, so each takes
# the spine banks it passes and then its own lane of the spine and the band, and the shares come out equal. The
# apb_chain holds the pclk flops alone.
#
# A chain takes its flops on the branches balanced to the slices first and those of the band last, each by progress
# along the corridor. A lockup latch goes only where the next flop's clock can arrive later than the last one's:
# after the slice, whose registers spread across the top's, and where the chain passes into the band. The band's
# branch leaves the clock at the root and shares no part of the trunk with the others, so its arrival against theirs
# rests on the estimate of the trunk, which extraction had read 40 ps slower before the clock wire values were set.
# scan_lockup_slice_N belongs on slice N's tap, and the H-tree script moves its clock pin there. The latch ahead of
# the band takes the branch of the flop before it: that flop's spine bank group, or the name scan_lockup_merge_N on
# the merge branch, since the H-tree script sorts clock sinks by group and name. No link
# passes from the band back to the other branches: on the extracted top of top_route_6, hold from the band into the
# spine missed by 53.5 ps at FF.
proc scan_stitch_top_chains {slice_master main_clock apb_clock apb_chain strip_height lockup_cell merge_pattern} {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "no lockup latch $lockup_cell"
  }
  set main_net [port_net $main_clock]
  set apb_net [port_net $apb_clock]

  # SLICES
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

  # CORRIDOR
  # The spine lies between the columns and the band above the slices. Lanes run from west to east across the spine,
  # the west column's chains from the north, then the east column's from the south, so that a chain joins on the side
  # of its slice and the lanes turn into the band without crossing, the west lane along its south edge.
  lassign [instance_centre [$block findBTerm $main_clock]] spine_centre
  set spine_west -1e9
  set spine_east 1e9
  set band_bottom -1e9
  set west {}
  set east {}
  dict for {number slice} $slices {
    set box [$slice getBBox]
    lassign [instance_centre [$slice findITerm clk]] pin_x pin_y
    if {$pin_x < $spine_centre} {
      set spine_west [expr {max($spine_west, [ord::dbu_to_microns [$box xMax]])}]
      lappend west [list $number $pin_y]
    } else {
      set spine_east [expr {min($spine_east, [ord::dbu_to_microns [$box xMin]])}]
      lappend east [list $number $pin_y]
    }
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
  set lanes [lmap entry [concat [lsort -real -decreasing -index 1 $west] [lsort -real -index 1 $east]] { lindex $entry 0 }]
  for {set number 0} {$number < $chain_count} {incr number} {
    lassign [instance_centre [$block findBTerm "scan_out\[$number\]"]] port_x
    if {$port_x > $spine_west} {
      error "scan_out\[$number\] lies east of the spine, where the corridor does not lead"
    }
  }

  # FLOPS BY CLOCK
  # Progress runs up the spine and then west along the band, and the position across the corridor is x in the spine
  # and y in the band.
  set main_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [instance_centre $inst] x y
    if {$clock eq $main_net} {
      set branch [clock_branch $inst $merge_pattern]
      if {$y < $band_bottom} {
        set progress $y
        set across $x
      } else {
        set progress [expr {$band_bottom + max(0.0, $spine_east - $x)}]
        set across $y
      }
      lappend main_flops [list $inst $x $y $branch [expr {$branch eq "band" ? 1 : 0}] $progress $across]
    } elseif {$clock eq $apb_net} {
      lappend apb_flops [list $inst $x $y]
    } else {
      error "scan flop [$inst getName] is clocked by neither $main_clock nor $apb_clock"
    }
  }
  if {![llength $main_flops]} {
    error "no scan flops on $main_clock"
  }

  # LATCHES AFTER THE SLICES
  # The latch stands in the spine beside the slice's clk pin, where the tap is, and the chain joins the corridor there.
  set die [$block getDieArea]
  dict for {number slice} $slices {
    lassign [instance_centre [$slice findITerm clk]] pin_x pin_y
    set spine_side [expr {$pin_x < [ord::dbu_to_microns [$die xMax]] / 2 ? 1 : -1}]
    set location [list [ord::microns_to_dbu [expr {$pin_x + 2.0 * $spine_side}]] [ord::microns_to_dbu $pin_y]]
    set output [output_net $slice "scan_out\[3\]"]
    dict set heads $number [lockup_latch $lockup_master scan_lockup_slice_$number $main_net $output $location]
    dict set joins $number $pin_y
    dict set needs $number [expr {[llength $main_flops] / $chain_count + ($number < [llength $main_flops] % $chain_count)}]
    dict set members $number {}
  }

  # SHARES
  # Strips of the spine count from its southmost flop, and those of the band from the spine's east edge, so that no
  # strip holds both.
  set start [tcl::mathfunc::min {*}[lmap flop $main_flops { lindex $flop 5 }]]
  set band_strip [expr {int(($band_bottom - $start) / $strip_height) + 1}]
  set strips {}
  foreach flop [lsort -real -index 5 $main_flops] {
    set progress [lindex $flop 5]
    if {$progress < $band_bottom} {
      set strip [expr {int(($progress - $start) / $strip_height)}]
    } else {
      set strip [expr {$band_strip + int(($progress - $band_bottom) / $strip_height)}]
    }
    dict lappend strips $strip $flop
  }
  set arrivals [lmap number $lanes { list $number [dict get $joins $number] }]
  set arrivals [lmap entry [lsort -real -index 1 $arrivals] { lindex $entry 0 }]
  foreach strip [lsort -integer [dict keys $strips]] {
    set flops [dict get $strips $strip]
    set bottom [expr {$strip < $band_strip ? $start + $strip * $strip_height : $band_bottom}]
    set joined {}
    set room 0
    foreach number $arrivals {
      # A strip that the chains already joined cannot fill takes the next chains to join.
      if {[dict get $needs $number] > 0 && ([dict get $joins $number] <= $bottom || $room < [llength $flops])} {
        lappend joined $number
        incr room [dict get $needs $number]
      }
    }
    set present {}
    foreach number $lanes {
      if {$number in $joined} {
        lappend present $number
      }
    }
    set takes [proportional_split [llength $flops] [lmap number $present { dict get $needs $number }]]
    set flops [lsort -real -index 6 $flops]
    foreach number $present take $takes {
      dict lappend members $number {*}[lrange $flops 0 [expr {$take - 1}]]
      set flops [lrange $flops $take end]
      dict incr needs $number [expr {-$take}]
    }
  }

  # MAIN CHAINS
  dict for {number slice} $slices {
    set previous [dict get $heads $number]
    set order [lsort -real -index 5 [dict get $members $number]]
    set order [lsort -real -index 4 $order]
    set latch [$block findInst scan_lockup_slice_$number]
    lassign [instance_centre [$slice findITerm "scan_out\[3\]"]] pin_x pin_y
    set longest [list [manhattan [list $pin_x $pin_y] [instance_centre $latch]] [$latch getName]]
    set here [instance_centre $latch]
    set latches 1
    set launch NULL
    foreach flop $order {
      lassign $flop inst x y branch offset
      if {$launch ne "NULL" && $offset > $launch_offset} {
        set group [$launch getGroup]
        set name [expr {[clock_branch $launch $merge_pattern] eq "merge" ? "scan_lockup_merge_$number" : "scan_lockup_$number"}]
        set previous [lockup_latch $lockup_master $name $main_net $previous [$launch getLocation]]
        if {$group ne "NULL"} {
          $group addInst [$block findInst $name]
        }
        incr latches
      }
      set length [manhattan $here [list $x $y]]
      if {$length > [lindex $longest 0]} {
        set longest [list $length [$inst getName]]
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set here [list $x $y]
      set launch $inst
      set launch_offset $offset
    }
    set port "scan_out\[$number\]"
    set length [manhattan $here [instance_centre [$block findBTerm $port]]]
    if {$length > [lindex $longest 0]} {
      set longest [list $length $port]
    }
    join_output_port $port $previous

    set band [llength [lsearch -all -index 3 $order band]]
    utl::info FLW 112 "Scan chain $number holds the four chains of [$slice getName], [llength $order] own flops\
      ([expr {[llength $order] - $band}] on the branches balanced to the slices, $band in the band) and $latches lockup latches,\
      longest link [format %.1f [lindex $longest 0]] um into [lindex $longest 1]."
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
