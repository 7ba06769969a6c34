read_db $::env(ODB)
set block [ord::get_db_block]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
set hold_limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

# CELLS OF THIS LEVEL
# Slice instances, macros, taps, fillers, decaps and end caps are left out of both counts.
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set stray_delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]

  # Hold repair names its buffers hold<N>. A delay cell under another name could come from
  # an edit that the prefix does not see, so it fails the check rather than being guessed at.
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  } elseif {[regexp {^(HB|DLY)} $name]} {
    lappend stray_delay_cells [$inst getName]
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(ODB)"
  exit 1
}

# SHARES
set failures 0
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_pass [expr {$slvt_share <= $slvt_limit}]
set hold_pass [expr {$hold_share < $hold_limit && ![llength $stray_delay_cells]}]
puts [format "%-4s slvt-share  %d of %d cells are SLVT, %.2f%% (limit %.0f%%)" \
  [expr {$slvt_pass ? "pass" : "FAIL"}] $slvt_cells $cells $slvt_share $slvt_limit]
puts [format "%-4s hold-share  %d hold buffers, %.2f of %.2f um2 cell area, %.2f%% (limit under %.0f%%)" \
  [expr {$hold_pass ? "pass" : "FAIL"}] $hold_cells $hold_area $cell_area $hold_share $hold_limit]
if {[llength $stray_delay_cells]} {
  puts "FAIL [llength $stray_delay_cells] delay cells not named hold*: [lrange $stray_delay_cells 0 5]"
}
if {!$slvt_pass || !$hold_pass} {
  exit 1
}
