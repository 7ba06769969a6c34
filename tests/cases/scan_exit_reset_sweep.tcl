read_db $::env(ODB)
set block [ord::get_db_block]

# Every flop with a synchronous reset to 0, apart from the per-flow flags of which only flows 0 and 1 take part,
# gets the hold of scan_exit_stamp_no_reset.tcl behind an enable of its own, the input scan_exit_select[i].
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*$_SDFF*_PN0*} $name]} continue
  if {[string match {u_flags.g_group*} $name] && ![regexp {^u_flags\.g_group\\\[0\\\]\.\w+_q\\\[[01]\\\]} $name]} continue
  lappend flops $name
}
set flops [lsort -dictionary $flops]
if {![llength $flops]} {
  puts "FAIL no flop with a synchronous reset to 0"
  exit 1
}
set reset [[[$block findInst {rst_n_q$_DFF_P_}] findITerm QN] getNet]
set db [ord::get_db]

set index 0
foreach name $flops {
  set flop [$block findInst $name]
  set select [odb::dbNet_create $block "scan_exit_select\[$index\]"]
  [odb::dbBTerm_create $select "scan_exit_select\[$index\]"] setIoType INPUT
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_exit_case_inverter_$index]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_exit_case_gate_$index]
  set hold [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_R] scan_exit_case_hold_$index]
  set value [odb::dbNet_create $block scan_exit_case_value_$index]
  set enable [odb::dbNet_create $block scan_exit_case_enable_$index]
  set held [odb::dbNet_create $block scan_exit_case_held_$index]
  set data [$flop findITerm D]
  set next [$data getNet]
  [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $value
  [$gate findITerm A] connect $reset
  [$gate findITerm B] connect $select
  [$gate findITerm Y] connect $enable
  [$hold findITerm A1] connect $enable
  [$hold findITerm A2] connect $value
  [$hold findITerm B] connect $next
  [$hold findITerm Y] connect $held
  $data disconnect
  $data connect $held
  puts "select $index $name"
  incr index
}
puts "$index flops with a selectable reset"
write_db $::env(OUT)
