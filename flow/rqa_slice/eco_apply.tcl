source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_route.odb
set channel [open $build_dir/5_3_eco_swaps.txt]
set text [string trim [read $channel]]
set swaps [expr {$text eq "" ? {} : [split $text \n]}]
close $channel
foreach swap $swaps {
  lassign $swap name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    error "ECO swap $swap names no instance or master"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 314 "[llength $swaps] threshold-voltage swaps applied to the routed slice."
write_db $build_dir/5_3_eco.odb
