# DESIGN
set design_name rqa_top
set slice_master rqa_slice
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/rqa_top"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$build_dir/slice"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? min($::env(NUM_CORES), 4) : 4}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R SL}
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach vt $vt_flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend cell_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
        }
    }
}
set sram_libs [lmap name {fakeregfile_128x64 fakeram7_256x32} { string cat $platform_dir/lib/NLDM/$name.lib }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# SYNTHESIS
# Flops, ties and buffers are LVT, and abc maps to LVT and RVT. SLVT is left to setup repair, where a path needs it.
set synth_flop_lib [lsearch -inline $cell_libs(SS) *SEQ_LVT_SS*]
set synth_libs [lsearch -all -inline -not $cell_libs(SS) *_SLVT_*]
set synth_period_ps 1176
# The x4 flops have no scan twin. The reset synchronizers keep DFFASRHQNx1, the design's only asynchronous reset.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set edge_margin 4.5
set spine_width 30.0
set row_channel 6.0
set band_height 25.0
set core_margin 1.08
set slice_halo 1.08
set tap_distance 25
set pin_layer M5
set pin_depth 0.5
# North edge pins from west to east, each bus in ascending bit order. clk stands alone at the spine centre.
set pins_west_of_clk {
    scan_en test_mode scan_in scan_out
    burst_valid burst_ready burst_data burst_flow burst_sop burst_eop burst_empty
    rst_n
}
set pins_east_of_clk {
    grant_valid grant_flow grant_bytes grant_ready
    req_valid req_ready req_data
    pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}
# Spine register banks by column and row pair
set spine_banks {
    west 0 {g_spine\[0\].u_spine.pair0_*}
    west 1 {g_spine\[0\].u_spine.pair1_*}
    east 0 {g_spine\[1\].u_spine.pair0_*}
    east 1 {g_spine\[1\].u_spine.pair1_*}
}
set spine_bank_height 20.0

# PLACEMENT
set place_density 0.55

# CLOCK
set htree_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx8_ASAP7_75t_L
set local_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set max_delay_stages 24
set merge_pattern u_merge.*
set tap_spread_limit_ps 20.0
# Clock wires are estimated as they extract. The extraction rules hold a single width for each layer, so the trunk's
# triple width keeps the resistance of a minimum-width M7 wire, and double spacing leaves it less capacitance than the
# platform's M7 figure (0.147 fF/um). On the extracted top of top_route_6 the trunk read 12.5 ohm/um and 0.123 fF/um,
# and the band's branch on M6 and M7 0.124 fF/um.
set clock_wire_resistance 1.25311E-02  ;# kohm/um, M7 in the platform's setRC.tcl
set clock_wire_capacitance 0.123       ;# fF/um

# ROUTING
# M1 carries the cells' pins and rails only. The H-tree keeps to M6 and M7, and the slices' outlines block M1 to M5.
set signal_layers M2-M7
set htree_layers M6-M7
set droute_threads 8
# Electrical repair at global route leaves room for extraction: on the extracted top of top_route_5, 78 pins that the
# global-route estimate had passed read up to 420 ps of slew against the 320 ps limit.
set route_slew_margin 30               ;# percent of the limit
set route_cap_margin 10                ;# percent of the limit
# With no SLVT from synthesis, setup repair at global route lifts the worst paths only to this margin, and routing
# costs them more: top_route_15 read +48.3 ps at global route and +38.7 ps extracted, top_route_12 +51.5 and +20.3 ps.
set route_setup_margin 50              ;# ps
# Every threshold voltage needs fillers of its own implant, or filler placement stops (DPL-0050).
set filler_cells [lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]
set filler_cells [concat {*}$filler_cells]

# ECO
# Margins of the repair on the extracted top. Hold keeps room for the slices' own hold, which flat timing reads a few
# ps worse than each level alone.
set eco_hold_margin 6                  ;# ps
set eco_setup_margin 20                ;# ps, for the nets that the ECO changes, which are estimated until routed
# Electrical repair sizes a net's buffers on its placement estimate: on top_route_5, with the margin at 10%, a spine
# register's net into two slices' inputs stayed at 320.8 ps of extracted slew against the limit of 320.
set eco_slew_margin 20                 ;# percent of the limit
set eco_cap_margin 10                  ;# percent of the limit
# Sign-off holds the registers' clock-pin slew at TT to 60 ps. On the extracted top of top_route_6 one leaf of the band's
# local tree read 72.3 ps there. The ECO strengthens each driver of a clock pin above this target; the margin covers
# the change of the driver's nets when they are routed again.
set eco_clock_slew 52                  ;# ps at TT
# The ECO's detailed route passes over the whole die and took about as long as the first, so it takes more threads.
set eco_route_threads 12

# FINISH
set rcx_rules $platform_dir/rcx_patterns.rules

# SCAN
# The synchronizers keep their plain flops and stay off the chains.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep {*.u_sync_*}
set scan_apb_chain 8
set scan_strip_height 8.1              ;# 30 rows
set scan_lockup_cell DLLx1_ASAP7_75t_L
