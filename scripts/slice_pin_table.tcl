set odb $::env(ODB)
set document $::env(DOCUMENT)
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Ports of the spine buses, in the order the flow places them.
set interfaces {
    cand_in_*     "chain from the south"
    cand_out_*    "chain to the north"
    cfg_*         configuration
    init_done     configuration
    upd_*         update
    rst_n         reset
    clk           clock
    slice_id*     "slice number"
    test_mode     test
    scan_*        test
}

# PINS
# Each pin's side, layer and centre. Bits of one bus that lie next to each other form one row.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName] has other than one pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x >= [$die xMax] - 1000 ? "east" : $x <= [$die xMin] + 1000 ? "west" :
        $y >= [$die yMax] - 1000 ? "north" : "south"}]
    set name [$bterm getName]
    set bus $name
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    set interface ""
    foreach {pattern label} $interfaces {
        if {[string match $pattern $name]} {
            set interface $label
            break
        }
    }
    if {$interface eq ""} {
        error "$name belongs to no interface"
    }
    lappend pins [list $y $bus $bit [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $interface]
}

set rows {}
set last {}
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin y bus bit direction side layer interface
    lassign $last last_bus last_side last_layer
    if {$bus eq $last_bus && $side eq $last_side && $layer eq $last_layer && $bit ne ""} {
        lset rows end 2 $y
        lset rows end 4 [expr {[lindex $rows end 4] + 1}]
        lset rows end 6 $bit
    } else {
        lappend rows [list $bus $y $y $direction 1 $bit $bit $side $layer $interface]
    }
    set last [list $bus $side $layer]
}

# TABLE
set lines {}
foreach row $rows {
    lassign $row bus bottom top direction width first final side layer interface
    set port [expr {$first eq "" ? "``$bus``" : "``$bus\[$first:$final\]``"}]
    if {$first ne "" && $width != abs($final - $first) + 1} {
        error "$bus runs from bit $first to $final over $width pins"
    }
    set place [expr {$bottom == $top ? [um $bottom] : "[um $bottom] to [um $top]"}]
    lappend lines [list $interface $port $direction $width $side $layer $place]
}
set headings {interface port direction pins side layer "y (um)"}
set widths {}
for {set column 0} {$column < [llength $headings]} {incr column} {
    set longest [string length [lindex $headings $column]]
    foreach line $lines {
        set longest [expr {max($longest, [string length [lindex $line $column]])}]
    }
    lappend widths $longest
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set table [list $rule]
foreach line [concat [list $headings] [list {}] $lines] {
    if {![llength $line]} {
        lappend table $rule
        continue
    }
    lappend table [string trimright [join [lmap value $line width $widths { format %-*s $width $value }] "  "]]
}
lappend table $rule

# DOCUMENT
# The table replaces what stands between its two marker comments.
set begin ".. The slice pin table below is written by scripts/slice_pin_table.tcl (make slice-pin-table) from the\n   slice's final database. Do not edit it by hand."
set end ".. End of the slice pin table."
set channel [open $document]
set text [read $channel]
close $channel
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
    error "$document has no marker comments for the slice pin table"
}
set text [string replace $text $first [expr {$last - 1}] "$begin\n\n[join $table \n]\n\n"]
set channel [open $document w]
puts -nonewline $channel $text
close $channel
puts "PINS [llength $pins] signal pins in [llength $rows] rows from [file tail $odb] into $document"
