source flow/rqa_top/setup.tcl
source flow/rqa_top/scan.tcl
set_thread_count $thread_count

# NETLIST AND VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_views/$slice_master.lef
foreach lib $cell_libs(SS) {
    read_liberty $lib
}
read_liberty $slice_views/${slice_master}_SS.lib
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc constraints/rqa_top_func.sdc

# OUTLINE
# Slice origins stand on a 2.16 um grid in y, where the M4 tracks (0.048) and the rows (0.27) of both levels coincide.
# The west column stands on a 0.432 um grid in x, where the sites (0.054) and the M5 tracks (0.048) do.
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set grid_x 0.432
set grid_y 2.16
set west_x [expr {ceil($edge_margin / $grid_x) * $grid_x}]
# The east column is mirrored, so its M5 tracks meet the top's only when its east edge stands 0.012 um east of a
# track. Off that grid the detailed router finds no access point on the slice's pins.
set east_x [expr {ceil(($west_x + $slice_width + $spine_width) / $grid_x) * $grid_x}]
while {round(($east_x + $slice_width) * 1000) % 48 != 24} {
    set east_x [expr {$east_x + 0.054}]
}
set row_y {}
set y [expr {ceil($edge_margin / $grid_y) * $grid_y}]
foreach row {3 2 1 0} {
    set row_y [linsert $row_y 0 $y]
    set y [expr {ceil(($y + $slice_height + $row_channel) / $grid_y) * $grid_y}]
}
set band_bottom [expr {[lindex $row_y 0] + $slice_height}]
set die_width [expr {ceil(($east_x + $slice_width + $edge_margin) / 0.108) * 0.108}]
set die_height [expr {ceil(($band_bottom + $band_height) / 0.54) * 0.54}]
set spine_centre [expr {($west_x + $slice_width + $east_x) / 2}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# SLICES
# Slices 0 to 3 form the west column and 4 to 7 the east column, each numbered from the north.
# The east column is mirrored so that every slice's pin edge faces the spine.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]"
}
foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> number
    set y [lindex $row_y [expr {$number % 4}]]
    if {$number < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around each slice, which keeps standard cells one halo away from its edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# PINS
proc ports_of {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} {
        error "no port named $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc place_pin_row {ports first_x last_x} {
    global pin_layer pin_depth die_height
    set track 0.048
    set pitch [expr {floor(($last_x - $first_x) / ([llength $ports] - 1) / $track) * $track}]
    set x $first_x
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set west_ports [concat {*}[lmap name $pins_west_of_clk { ports_of $name }]]
set east_ports [concat {*}[lmap name $pins_east_of_clk { ports_of $name }]]
set named [concat clk $west_ports $east_ports VDD VSS]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $named} {
        error "port [$bterm getName] has no place on the north edge"
    }
}
place_pin -pin_name clk -layer $pin_layer -location [list $spine_centre $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_pin_row $west_ports [expr {$edge_margin + 1.0}] [expr {$spine_centre - 2.0}]
place_pin_row $east_ports [expr {$spine_centre + 2.0}] [expr {$die_width - $edge_margin - 1.0}]

# SPINE REGISTER BANKS
# Each row pair's bank stands in its column's half of the spine, level with the channel between the pair's two rows,
# so both slices of the pair see the same distance to their update pins.
foreach {column pair pattern} $spine_banks {
    set channel_middle [expr {([lindex $row_y [expr {2 * $pair}]] + [lindex $row_y [expr {2 * $pair + 1}]] + $slice_height) / 2}]
    if {$column eq "west"} {
        set left [expr {$west_x + $slice_width + $slice_halo}]
        set right $spine_centre
    } else {
        set left $spine_centre
        set right [expr {$east_x - $slice_halo}]
    }
    set bottom [expr {$channel_middle - $spine_bank_height / 2}]
    set top [expr {$channel_middle + $spine_bank_height / 2}]
    set name spine_${column}_pair_$pair
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        # Database names keep the netlist's escapes before brackets.
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no instance matches $pattern for $name"
    }
    puts "REGION $name: $members instances in ([format %.2f $left] [format %.2f $bottom]) ([format %.2f $right] [format %.2f $top])"
}

# SCAN FLOPS
scan_swap_top_flops $scan_swap scan_en $scan_keep

# POWER GRID
source flow/rqa_top/pdn.tcl

# OUTPUT
puts "DIE [format %.3f $die_width] x [format %.3f $die_height] um, slice [format %.3f $slice_width] x [format %.3f $slice_height] um"
puts "SPINE [format %.3f [expr {$east_x - $west_x - $slice_width}]] um, channels [lmap row {1 2 3} { format %.3f [expr {[lindex $row_y [expr {$row - 1}]] - [lindex $row_y $row] - $slice_height}] }] um"
write_db $build_dir/2_floorplan.odb
