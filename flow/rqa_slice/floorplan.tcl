source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)

read_lefs
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
set sdc_mode flow
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign $macro_halo halo_x halo_y

# DEMAND BANKS
# Flipped about the vertical axis so that their pins, on the west side of the master, face east.
set banks [instances_of_master $bank_master]
# The gap is a whole number of M4 pitches, so that every macro's pins stay on the track grid.
set bank_gap [expr {ceil(2 * $halo_y / 0.048) * 0.048}]
set bank_bottom [snap_down [expr {$core_bottom + ($core_height - [column_height $banks $bank_gap]) / 2}] 0.048]
place_macro_column $banks $core_left $bank_bottom $bank_gap MY

# CONFIGURATION MACROS
set configs [instances_of_master $config_master]
set config_width [lindex [macro_size [lindex $configs 0]] 0]
set config_left [expr {$core_left + $config_column_position * $core_width - $config_width / 2}]
set config_left [snap_down $config_left 0.054 $core_left]
# The column's gap is the only way across it below its ends, so it is wide enough for every net that crosses there.
set config_gap [expr {ceil($config_gap / 0.048) * 0.048}]
set config_bottom [snap_down [expr {$core_bottom + ($core_height - [column_height $configs $config_gap]) / 2}] 0.048]
place_macro_column $configs $config_left $config_bottom $config_gap MY

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_suffix \
  -endcap_master TAPCELL_ASAP7_75t_$primary_suffix \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Pins run up the east edge in the order of the spine buses beside them, with clk at mid-height.
set die_right [lindex $die_area 2]
set die_top [lindex $die_area 3]
set clock_y [snap_down [expr {$die_top / 2}] 0.048 0.012]
place_pin_run clk $die_right $clock_y $pin_pitch $pin_layer

set south {}
foreach group $pins_south_of_clock {
  lappend south {*}[pins_matching $group]
}
place_pin_run $south $die_right [expr {$clock_y - $pin_pitch * [llength $south]}] $pin_pitch $pin_layer

set north {}
foreach group $pins_north_of_clock {
  lappend north {*}[pins_matching $group]
}
place_pin_run $north $die_right [expr {$clock_y + $pin_pitch}] $pin_pitch $pin_layer

set north_end {}
foreach group $pins_north_end {
  lappend north_end {*}[pins_matching $group]
}
set north_end_y [snap_down [expr {$die_top - 1.0 - $pin_pitch * [llength $north_end]}] 0.048 0.012]
place_pin_run $north_end $die_right $north_end_y $pin_pitch $pin_layer

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] belongs to no pin group"
  }
}

# SCAN FLOPS
scan_swap_flops $scan_swap scan_en

# POWER GRID
source flow/rqa_slice/pdn.tcl

# OUTPUT
report_design_area
write_db $build_dir/2_floorplan.odb
