source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

read_db $build_dir/5_3_eco_grt.odb
set block [ord::get_db_block]
set channel [open $build_dir/5_3_eco_route.txt]
set work [string trim [read $channel]]
close $channel
if {$work eq "none"} {
  write_db $build_dir/5_3_eco.odb
  puts "ECO ROUTE nothing to route"
  exit 0
}

# DETAILED ROUTE OF THE HOLD REPAIR
# The router can stop with DRT-1231 on a pin of a net that the repair left alone (a flow flag's SE in one trial). A
# second detailed_route in the same session routes nothing, so that pin's net loses its wires, the database is written
# again, and the stage asks for a new session (exit code 3).
set_thread_count $route_threads
if {[catch {detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error "detailed route stopped: $message"
  }
  set channel [open $::env(ECO_ROUTE_LOG)]
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $channel]]]
  close $channel
  set freed 0
  foreach line $pins {
    regexp {Pin (\S+) } $line -> pin
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is in no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    puts "ECO ROUTE no access point at $pin, net [$net getName]"
  }
  if {!$freed} {
    error "detailed route stopped on DRT-1231 with no net left to free"
  }
  write_db $build_dir/5_3_eco_grt.odb
  puts "ECO ROUTE stopped on DRT-1231: $freed nets freed, routing again in a new session"
  exit 3
}
set channel [open $reports/5_3_eco_route_drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
if {$markers} {
  error "the hold repair's detailed route left $markers markers"
}

# FILLER
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "ECO ROUTE routed with no marker"
write_db $build_dir/5_3_eco.odb
