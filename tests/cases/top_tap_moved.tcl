read_db $::env(TAP_IN)

# Tap 2 moved 120 um north along the spine, away from its slice's clk pin.
set tap [[ord::get_db_block] findInst htree_tap_2]
set box [$tap getBBox]
$tap setPlacementStatus PLACED
$tap setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 120.96]}]
write_db $::env(TAP_OUT)
