read_db $::env(ODB)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]

proc kind {master} {
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  switch -glob $name {
    TAPCELL* { return tap }
    SDF* - DFF* { return flop }
    ICG* { return gate }
    BUF* - INV* - HB* { return buffer }
    default { return logic }
  }
}

set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel "[kind [$inst getMaster]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
