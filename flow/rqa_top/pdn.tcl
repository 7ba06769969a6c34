# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE ROWS
# The sign-off IR solver draws a slice's whole current at one node, tied to every M5 strap pin of the slice at its
# mid-height. The M6 pair over each slice and an M8 pair of the mesh are centred on that line. On top_route_6 the line
# lay 2.3 um from the nearest M6 crossing of slice 0, and that much of each 0.12 um M5 pin carried 1.8 mA, about 16 mV.
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set box [$inst getBBox]
        lappend slice_middles [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set slice_middles [lsort -real -unique $slice_middles]
set row_pitch [expr {[lindex $slice_middles 1] - [lindex $slice_middles 0]}]
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster $slice_master] getHeight]]

# Offset of the first (VSS) strap that centres a VDD and VSS pair on every line in lines.
proc pair_offset {lines origin width spacing pitch} {
    set offset {}
    foreach line $lines {
        set vss_centre [expr {$line - ($width + $spacing) / 2 - $origin}]
        set this [expr {round(1000 * ($vss_centre - floor($vss_centre / $pitch) * $pitch)) / 1000.0}]
        if {$offset ne "" && abs($this - $offset) > 0.001} {
            error "no $pitch um pitch centres a strap pair on every slice row ($lines)"
        }
        set offset $this
    }
    return $offset
}

# TOP GRID
# Rails and M5 straps feed the top's own cells in the band, the spine and the channels. M6 and M7 straps carry
# them to the M8 and M9 mesh, which carries the supply pins for the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry no signals, so their straps take the kit's widest width (2 um) with 1 um between the rails. The M8
# pitch divides the slice row pitch (24 pairs a row), so that a pair lies on every slice's mid-height.
set mesh_pitch [expr {$row_pitch / floor($row_pitch / 6.0)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -starts_with GROUND \
    -offset [pair_offset $slice_middles $core_bottom 2.0 1.0 $mesh_pitch]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.375 -pitch 6.75 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of V6 to V8, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice brings its supply up as M5 strap pins. Over the outline the slice's own M6 and M7 straps replace the top's,
# placed from the slice's origin, so every copy sees the same vias. The wide M6 takes 16 V5 cuts at each M5 pin, and
# M7 at a quarter of the top's pitch spreads the slice's current to the mesh.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE -grid_over_boundary \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_stripe -grid slice -layer M6 -width 0.544 -spacing 0.096 -pitch 4.32 -starts_with GROUND \
    -offset [pair_offset [list [expr {$slice_height / 2}]] 0.0 0.544 0.096 4.32]
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.0 -starts_with GROUND
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
