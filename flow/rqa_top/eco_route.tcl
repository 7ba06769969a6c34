source flow/rqa_top/setup.tcl

# DETAILED ROUTE OF THE ECO
read_db $build_dir/eco/5_3_eco_grt.odb
set block [ord::get_db_block]
set_thread_count $eco_route_threads
set log $build_dir/logs/eco_route.log

# The router can stop with DRT-1231 on a pin of a net that the ECO left alone (a spine flop's SE on top_route_6).
# A second detailed_route in the same session then reports the old markers and routes nothing, so the pin's net
# loses its wires here, the database is written again, and the stage starts a new session on it (exit code 3).
if {[catch {detailed_route -output_drc $build_dir/eco/5_3_eco_route.drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error "detailed route stopped: $message"
    }
    set channel [open $log]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $channel]]]
    close $channel
    set freed 0
    foreach line $pins {
        regexp {Pin (\S+) } $line -> pin
        # The database keeps the bus brackets escaped, as the log prints them.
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
        puts "ECO ROUTE no access point at $pin ([[$inst getMaster] getName] at [$inst getLocation]), net [$net getName]"
    }
    if {!$freed} {
        error "detailed route stopped on DRT-1231 with no net left to free"
    }
    write_db $build_dir/eco/5_3_eco_grt.odb
    puts "ECO ROUTE stopped on DRT-1231: $freed nets freed, routing again in a new session"
    exit 3
}

set channel [open $build_dir/eco/5_3_eco_route.drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "ECO routed with $markers router markers"
if {$markers} {
    error "the ECO's detailed route left $markers markers"
}

# FILLER
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $build_dir/5_3_eco.odb
