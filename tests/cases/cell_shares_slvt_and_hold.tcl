read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every other RVT cell moved to its SLVT twin
set swapped 0
set index 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_R [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[incr index] % 2} continue
  set twin [$db findMaster [regsub {_R$} [$master getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

# Unconnected hold buffers worth 15% of the cell area
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set count [expr {int(0.15 * $cell_area / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer hold_extra_$i
}
puts "swapped $swapped cells to SLVT, added $count hold buffers"
write_db $::env(OUT)
