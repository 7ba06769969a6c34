# Placed cell count of the whole design: eight slices and the top's own cells,
# scan flops in, taps, fill and macros out. Usage:
#   openroad -exit -no_init scripts/check_cell_count.tcl
# with SLICE_ODB, TOP_ODB and optionally TARGET (default 206000) and
# TOLERANCE_PCT (default 5) in the environment.

proc standard_cells {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set count 0
  set slices 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "rqa_slice"} {
      incr slices
    }
    if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr count
  }
  return [list $count $slices]
}

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 206000}]
set tolerance [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) : 5.0}]

lassign [standard_cells $::env(SLICE_ODB)] slice_cells slice_children
lassign [standard_cells $::env(TOP_ODB)] top_cells top_slices

# INPUTS
if {$slice_children != 0} {
  puts "FAIL the slice database holds $slice_children slice instances"
  exit 1
}
if {$top_slices != 8} {
  puts "FAIL the top database holds $top_slices slice instances, not 8"
  exit 1
}

# COUNT
set total [expr {8 * $slice_cells + $top_cells}]
set error_pct [expr {100.0 * ($total - $target) / $target}]
puts [format "slice %d cells, top %d cells, whole design %d cells, %+.1f%% against %d" \
  $slice_cells $top_cells $total $error_pct $target]
if {abs($error_pct) > $tolerance} {
  puts [format "FAIL whole design is %+.1f%% from the planned %d cells (tolerance %.1f%%)" $error_pct $target $tolerance]
  exit 1
}
puts "pass cell count"
