read_db $::env(ODB)
set block [ord::get_db_block]

# The top bit of the candidate list's age counter keeps its value through the main reset. An AO21 ahead of its D
# input feeds the flop's own value back while the reset is active, which is enough for a flop that resets to 0.
# SCAN_EXIT_REGISTER names another flop of that kind.
set name {u_list.time_q\[13\]$_SDFF_PN0_}
if {[info exists ::env(SCAN_EXIT_REGISTER)]} {
  set name $::env(SCAN_EXIT_REGISTER)
}
set flop [$block findInst $name]
if {$flop eq "NULL" || ![string match {*$_SDFF*_PN0*} $name]} {
  puts "FAIL no flop $name with a synchronous reset to 0"
  exit 1
}
set reset [[[$block findInst {rst_n_q$_DFF_P_}] findITerm QN] getNet]

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_exit_case_inverter]
set hold [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_R] scan_exit_case_hold]
set value [odb::dbNet_create $block scan_exit_case_value]
set held [odb::dbNet_create $block scan_exit_case_held]
set data [$flop findITerm D]
set next [$data getNet]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $value
[$hold findITerm A1] connect $reset
[$hold findITerm A2] connect $value
[$hold findITerm B] connect $next
[$hold findITerm Y] connect $held
$data disconnect
$data connect $held
puts "reset of $name removed"
write_db $::env(OUT)
