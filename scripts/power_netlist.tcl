source scripts/power_names.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
use_plain_names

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
