source flow/lib/floorplan.tcl
source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
read_db $::env(ODB)

# One demand bank turned back to R0, so that its pins face the west edge.
set bank [lindex [instances_of_master $bank_master] 0]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
write_db $::env(OUT)
