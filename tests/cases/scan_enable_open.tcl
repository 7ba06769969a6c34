read_db $::env(ODB)
set block [ord::get_db_block]

# The scan enable of one flop, the last by instance name, is left on a net of its own with no driver.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set name [lindex [lsort $flops] end]
set enable [[$block findInst $name] findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block scan_case_open_enable]
puts "scan enable of $name left open"
write_db $::env(OUT)
