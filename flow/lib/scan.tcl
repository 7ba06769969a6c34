proc master_base {name} {
  return [lindex [split $name _] 0]
}

proc master_variant {name base} {
  return $base[string range $name [string first _ $name] end]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

# Replaces each plain flop by its scan twin under the same name. Scan-in stays open until stitching.
proc scan_swap_flops {swap_pairs enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set base [master_base $master_name]
    if {![dict exists $swap_pairs $base]} continue
    set scan_master [$db findMaster [master_variant $master_name [dict get $swap_pairs $base]]]
    if {$scan_master eq "NULL"} {
      error "no scan twin of $master_name"
    }
    set name [$inst getName]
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
    incr count
  }
  utl::info FLW 101 "Swapped $count flops for scan flops."
  return $count
}

# Stitches the scan flops into chains by placement: bands from south to north, each in strips
# run alternately west to east and east to west. Falling-edge flops lead their chain.
proc scan_stitch_chains {chain_count strip_height input_port output_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      set box [$inst getBBox]
      lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
  }
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set band_bottom [lindex $band 0 2]
    set ordered {}
    foreach flop $band {
      lassign $flop inst x y
      set strip [expr {int(($y - $band_bottom) / $strip_height)}]
      set key [expr {$strip % 2 ? -$x : $x}]
      set leading [string match SDFL* [[$inst getMaster] getName]]
      lappend ordered [list $inst [expr {$leading ? 0 : 1}] $strip $key]
    }
    set ordered [lsort -real -index 3 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous [[$block findBTerm "$input_port\[$chain\]"] getNet]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # The output port leaves its tie-off for the end of the chain.
    set port [$block findBTerm "$output_port\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 102 "Scan chain $chain holds [llength $ordered] flops."
  }
}
