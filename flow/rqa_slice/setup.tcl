# DESIGN
set design rqa_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/rqa_slice.sdc
set clock_period_ps 1176.5

# LIBRARIES
set cell_vts {RVT LVT SLVT}            ;# the first gives flops, ties and taps
set primary_suffix [vt_suffix [lindex $cell_vts 0]]
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set timing_corners {ss SS ff FF}

# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# SYNTHESIS
# Synthesis maps to RVT and LVT only. SLVT is left to timing repair, where a path needs it.
set synth_vts {RVT LVT}
set synth_dont_use [concat $dont_use_cells {SDF*}]
set synth_corner SS
set synth_flatten 1
set synth_noabc 1
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

# FLOORPLAN
set die_area {0 0 69.66 140.4}
set core_area {0.81 0.81 68.85 139.59}
set bank_master fakeregfile_128x64
set config_master fakeram7_256x32
set config_column_position 0.40        ;# macro centre, as a share of the core width
set macro_halo {1.08 0.54}             ;# x and y keep-out around each macro
# No horizontal layer crosses a configuration macro. With the banks' gap of 1.1 um between the two, 17 nets found no
# track across the column and took detour buffers around its ends, a clock net among them, whose 90 registers were
# then clocked 125 ps late. With 4.32 um the slice routed globally with no detour until the update unit's grant folds
# came in, when 66 nets took detours, three clock nets among them. With 6.48 um it routes with no detour again.
set config_gap 6.48
set tap_distance 25

# PINS
set pin_layer M4
set pin_pitch 0.288
set pins_south_of_clock {cand_in_* {cfg_* init_done} {upd_* rst_n}}
set pins_north_of_clock {cand_out_*}
set pins_north_end {slice_id* test_mode scan_en scan_in* scan_out*}

# POWER GRID
set supply_top_layer M5

# PLACEMENT
set place_density 0.64
set place_max_fanout 24
set place_repair_timing 1
set min_routing_layer M2
set max_routing_layer M5

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers M4-M5
set clock_wire_layer M5
set macro_clock_buffer BUFx12_ASAP7_75t_L     ;# trunk to the ten macro clock gates
set macro_gate_buffer BUFx8_ASAP7_75t_L       ;# one 25 fF macro clock pin behind its gate
set hold_margin 8                      ;# ps, for flat timing at the top
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set routing_layers M2-M5
set routing_adjustment 0.25
set route_threads 8
# Hold repair at global route, one margin a class of path, each above the worst gap between the global-route estimate
# and extraction near the margin (runs/slice_hold_buffers.rst). Paths launched by registers read within 13.2 ps of
# extraction, since the estimate's error cancels between launch and capture. Paths from the ports read up to 28 ps
# worse after extraction (scan_in[2] into a bank result register), and flat timing at the top reads the boundary
# about 6 ps worse again. A single 30 ps margin for both gave 1,975 buffers, most of them on scan shift paths.
set route_hold_margin 15               ;# ps, paths launched by registers
set route_port_hold_margin 30          ;# ps, paths from the input ports
set route_slew_margin 30               ;# percent of the limit
set route_cap_margin 10                ;# percent of the limit
set detour_buffer BUFx4_ASAP7_75t_R
set detour_rounds 3
# Every threshold voltage needs fillers of its own implant, or filler placement stops (DPL-0050).
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
# Margins of the repair on the extracted slice, where the flow's estimates at global route fell short.
set eco_setup_margin 15
set eco_clock_slew 55                  ;# ps at SS, about 47 ps at TT, where sign-off allows 60
set eco_max_slew 300                   ;# ps at SS, where Liberty allows 320
set eco_hold_margin 6                  ;# ps; a swap that leaves less on a hold path is undone (flat timing reads less)
set eco_hold_repair_margin 6           ;# ps, repair of the extracted slice, where flat timing reads the boundary less

# FINISH
set rcx_rules $platform_dir/rcx_patterns.rules

# SCAN
set scan_chains 4
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_strip_height 8.1              ;# 30 rows
