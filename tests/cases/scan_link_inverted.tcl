read_db $::env(ODB)
set block [ord::get_db_block]

# The first flop-to-flop link by instance name gets an inverter, which the chain trace passes
# but which turns that chain's polarity.
proc driven_by_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
foreach name [lsort $flops] {
  set scan_input [[$block findInst $name] findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL" && [driven_by_flop $net]} break
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_case_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted]
$scan_input disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$scan_input connect $inverted
puts "inverter inserted ahead of $name/SI"
write_db $::env(OUT)
