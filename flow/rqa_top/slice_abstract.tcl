source flow/rqa_top/setup.tcl
set corner $::env(CORNER)
set slice_odb $::env(SLICE_ODB)
file mkdir $slice_views

read_db $slice_odb
foreach lib [concat $cell_libs($corner) $sram_libs] {
    read_liberty $lib
}

# CLOCK
# Only the clock is defined. The slice's port budgets and its clk driver would be counted into every arc of the view.
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    incr placed [$inst isPlaced]
}
if {$placed == [llength [[ord::get_db_block] getInsts]]} {
    source $rc_script
    estimate_parasitics -placement
}
if {[regexp {cts|route|final} [file tail $slice_odb]]} {
    set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name ${slice_master}_$corner -cell_name $slice_master $slice_views/${slice_master}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $slice_views/$slice_master.lef
}
puts "ABSTRACT $slice_master from [file tail $slice_odb] at $corner, $placed of [llength [[ord::get_db_block] getInsts]] instances placed"
