# BUMPS
# The top's bumps, shared by the own IR check and the generator of sign-off's feed points.
# Bumps stand on a square grid of 50 um for each rail, the two rails offset by half a pitch, each with a 16 um pad.
# A bump feeds the nearest M9 strap of its rail, so its source is the strap under its pad.
# Columns are placed from the die's vertical centre line, over the spine, so that the mirrored slice columns see
# mirrored bumps: VSS on the centre line and over the middle of each slice column, VDD halfway between. Every pad lies
# inside the die.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offsets {VDD {0.5 0.5} VSS {0.0 1.0}}   ;# pitches: x from the centre line, y from the south edge
set bump_area {}

proc bump_sources {net} {
  global bump_pitch bump_pad bump_offsets bump_area
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [expr {[llength $bump_area] ? $bump_area : [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      }
    }
  }
  if {![llength $straps]} {
    error "$net has no M9 strap"
  }
  lassign [dict get $bump_offsets $net] offset_x offset_y
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set first_x [expr {$die_width / 2 + $offset_x * $bump_pitch}]
  set first_x [expr {$first_x - floor(($first_x - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
  set sources {}
  for {set y [expr {$offset_y * $bump_pitch}]} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      lassign $area left bottom right top
      if {$y >= $bottom && $y <= $top && $x >= $left && $x <= $right} {
        lappend sources [list $nearest $y $bump_pad]
      }
    }
  }
  if {![llength $sources]} {
    error "no bump of $net in the bump area $area"
  }
  return [lsort -unique $sources]
}
