source flow/rqa_top/setup.tcl

# DETAILED ROUTE OF THE ECO
read_db $build_dir/eco/5_3_eco_grt.odb
set block [ord::get_db_block]
set_thread_count $eco_route_threads
set log $build_dir/logs/eco_route.log

# H-TREE WIRES AS DRAWN
# On top_route_13 the router's repair moved a band net, which the ECO had not touched, onto M6 at 0.064 um from the
# H-tree's 0.116 x 0.096 um landing under a VIA67, where the technology LEF's table asks 0.072 um beside a wire wider
# than 0.033 um. Neither the router nor drt::check_drc saw it on the database as routed, but both see it once the
# H-tree's wires are read back from DEF with each wide segment also drawn as a rectangle, as sign-off writes them.
# The H-tree's wires are therefore read back so before this route, which then keeps the other nets clear of them.
set def_file $build_dir/eco/5_3_eco_grt.def
write_def $def_file
set channel [open $def_file]
set text [read $channel]
close $channel
set header [lrange [split $text \n] 0 4]
if {![regexp -indices {\nNETS \d+ ;\n} $text nets_start] || ![regexp -indices -start [lindex $nets_start 1] {\nEND NETS} $text nets_end]} {
    error "no NETS section in $def_file"
}
set htree_nets {}
set htree_names {}
foreach entry [regexp -all -inline {\n\s*- htree_[^;]*;} [string range $text [lindex $nets_start 1] [lindex $nets_end 0]]] {
    if {![string match "*+ NONDEFAULTRULE htree*" $entry]} {
        continue
    }
    if {![regexp {^- (\S+) .*?\+ NONDEFAULTRULE (\S+)\s+\+ ROUTED (.*);$} [string trim $entry] -> name rule routing]} {
        error "unparsed H-tree net in $def_file: [string range [string trim $entry] 0 80]"
    }
    set statements {}
    foreach statement [split [regsub -all {\s+NEW\s+} " [string trim $routing]" \n] \n] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        lappend statements $statement
        if {![regexp {^(M6|M7) \( (\d+) (\d+) (\d+) \) \( (\S+) (\S+) (\d+) \)$} $statement -> layer x0 y0 half x1 y1]} {
            continue
        }
        if {$x1 eq "*"} {
            set x1 $x0
        }
        if {$y1 eq "*"} {
            set y1 $y0
        }
        lappend statements [format "%s ( %d %d ) RECT ( %d %d %d %d )" $layer $x0 $y0 [expr {min($x0, $x1) - $x0 - $half}] \
            [expr {min($y0, $y1) - $y0 - $half}] [expr {max($x0, $x1) - $x0 + $half}] [expr {max($y0, $y1) - $y0 + $half}]]
    }
    lappend htree_names $name
    lappend htree_nets "- $name + NONDEFAULTRULE $rule + ROUTED [join $statements "\n  NEW "] ;"
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "H-tree net $name has no wires in the database"
    }
    odb::dbWire_destroy [$net getWire]
}
set htree_def $build_dir/eco/5_3_eco_htree.def
set channel [open $htree_def w]
puts $channel [join [concat $header [list "NETS [llength $htree_nets] ;"] $htree_nets [list "END NETS" "END DESIGN"]] \n]
close $channel
read_def -floorplan_initialize $htree_def
set drawn 0
foreach name $htree_names {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        incr drawn
    }
}
if {$drawn != [llength $htree_nets]} {
    error "$drawn of [llength $htree_nets] H-tree nets have wires after reading them back"
}
puts "ECO ROUTE [llength $htree_nets] H-tree nets read back with their wide segments drawn"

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
