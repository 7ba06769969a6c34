proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_down {value grid {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name in the netlist"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Stacks macros upwards from y with the given gap, all at x.
proc place_macro_column {insts x y gap orient} {
  foreach inst $insts {
    place_macro $inst $x $y $orient
    set y [expr {$y + [lindex [macro_size $inst] 1] + $gap}]
  }
}

proc column_height {insts gap} {
  set height [expr {-$gap}]
  foreach inst $insts {
    set height [expr {$height + [lindex [macro_size $inst] 1] + $gap}]
  }
  return $height
}

# Signal terminals that match the patterns, pattern by pattern, in bit order within each bus.
proc pins_matching {patterns} {
  set signal_names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend signal_names [$bterm getName]
    }
  }
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $signal_names] {
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Pins sit on the east edge on a horizontal layer, so each is drawn along its track at the
# layer's wire width: a shape across the track breaks the layer's width table where a wire ends.
proc place_pin_run {names x y pitch layer} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
