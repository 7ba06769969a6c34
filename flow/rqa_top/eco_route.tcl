source flow/rqa_top/setup.tcl

# DETAILED ROUTE OF THE ECO
read_db $build_dir/eco/5_3_eco_grt.odb
set block [ord::get_db_block]
set_thread_count $eco_route_threads
set log $build_dir/logs/eco_route.log

# SPACING OF THE REROUTED NETS
# The router holds a net with a rule to that rule's spacing only while it routes that net. The H-tree keeps its wires
# here, and on top_route_13 a rerouted band net ran on M6 at 0.064 um from the trunk's M6 landing under a VIA67, where
# the technology LEF's table asks 0.072 um beside a wire wider than 0.033 um. The router's own check passed it and
# sign-off did not. Every net without wires, which this stage routes, therefore takes double spacing on M6 and M7.
# A clock net keeps the tree's own rule, which already doubles the spacing on every layer.
# A session after DRT-1231 finds the rule already in the database.
if {[$block findNonDefaultRule eco_route] eq "NULL"} {
    create_ndr -name eco_route -spacing {M6 *2 M7 *2}
}
set spaced 0
set kept 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
        continue
    }
    assign_ndr -ndr eco_route -net [$net getName]
    incr spaced
}
puts "ECO ROUTE $spaced nets take double spacing on M6 and M7, $kept keep their own rule"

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
