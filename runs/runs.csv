run,commit,level,stage,cand_depth,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,note
slice_place_1,b788ae5,rqa_slice,placed,16,74.52x140.40,-3.8,-14.4,,,,5459,26172,54.0,first placement of the full slice; worst paths from cand_in_data into the list pop
top_place_1,b788ae5,rqa_top,placed,16,188.35x612.90,38.5,0,,,,,19686,,eight slice abstracts from slice_place_1; ideal clocks
sizing_depth8,e733a3b,rqa_slice,placed,8,74.52x140.40,-1.5,-8.4,,,,4702,20905,46,cell-count sizing
sizing_depth24,e733a3b,rqa_slice,placed,24,74.52x140.40,-59.7,-37601.4,,,,6212,31178,61,cell-count sizing
sizing_depth12,e733a3b,rqa_slice,placed,12,69.66x140.40,-8.2,-73.4,,,,5094,23796,54,cell-count sizing
sizing_depth10,e733a3b,rqa_slice,placed,10,69.66x140.40,0.5,0,,,,4952,22548,52,cell-count sizing
sizing_depth11,e733a3b,rqa_slice,placed,11,69.66x140.40,-1.2,-1.9,,,,5065,23326,54,cell-count sizing; chosen depth
sizing2_depth11,798b5aa,rqa_slice,placed,11,69.66x140.40,1.8,0,,,,4999,22412,52.9,cell-count sizing on the new RTL
sizing2_depth12,798b5aa,rqa_slice,placed,12,69.66x140.40,0.6,0,,,,5102,23221,54,cell-count sizing on the new RTL; chosen depth
sizing2_depth13,798b5aa,rqa_slice,placed,13,69.66x140.40,-2.6,-3.8,,,,5192,23843,55,cell-count sizing on the new RTL
slice_place_2,798b5aa,rqa_slice,placed,12,69.66x140.40,0.6,0,,,,5102,23221,54,placement after the pop change and sizing
top_place_2,798b5aa,rqa_top,placed,12,178.74x612.90,21.4,0,,,,,19690,,eight abstracts of slice_place_2; whole design 205458 cells
top_route_1,f1a7044,rqa_top,global route,12,178.74x612.90,8.3,0,8.4,0,,2906,21632,,H-tree and local trees on the views of the slice after its tree; detailed route stopped at DRT-0073 on cand_in_data[0] of the slice abstract
slice_route_1,84fbb48,rqa_slice,global route,12,69.66x140.40,0.4,0,8.3,0,,,,,tree with its own macro branch; 13 detour buffers around the configuration macros; detailed route stopped at DRT-0255 on the off-grid pins of the second configuration macro
slice_place_3,5189aa0,rqa_slice,placed,12,69.66x140.40,0.09,0,,,,5105,23230,54.1,macro gap rounded to whole M4 pitches; whole design 205699 cells
top_route_2,71339c0,rqa_top,global route,12,178.85x612.90,34.4,0,8.0,0,,3116,21415,,"scan in; abstract pins cut out of the M4 obstruction and east column on the M5 track grid, so pin access completes; clock wires estimated as M7, spread across both levels 92.0 ps derated at global route; first detailed-route pass left 14455 markers (7498 M4 Rect Only on the slice pins) and was stopped"
slice_route_2,d845064,rqa_slice,final,12,69.66x140.40,15.1,0,0.4,0,0,3403,24544,56.0,pins along their tracks; routed with no marker; ECO swaps 103 cells to SLVT; sign-off open on one register clock edge at TT (60.46 ps against 60)
top_route_3,1d0076a,rqa_top,detailed route,12,178.85x612.90,20.8,0,8.1,0,105,,19917,,views of the routed slice; insertion 542.4 ps and skew across both levels 143.3 ps after the tree (slice clock detour); detailed route at 105 markers (Rect Only on M2 to M5) after seventeen passes when the session closed
top_route_4,60566c4,rqa_top,final,12,178.85x612.90,-11.9,-11.9,-30.0,0,0,3139.9,21706,,H-tree rule at double width on M6 and M7 only: routed with no marker in six passes; views of slice_route_2; hold at FF -30.0 ps from the band into the spine after extraction; final stage and net renaming at 6793aee
slice_route_3,37a1d51,rqa_slice,final,12,69.66x140.40,15.5,0,-6.2,0,0,3397.8,24064,55.9,configuration gap 4.32 um: no detour buffer; register clock latency up to 264 ps at SS; sign-off misses slew on one scan-enable branch (96 pins) and hold at FF (2 endpoints)
top_route_5,6793aee,rqa_top,final,12,178.85x612.90,12.7,0,-30.9,0,0,3129.1,21628,,views of slice_route_3 and the band 40 ps behind; routed with no marker in five passes; hold at FF -30.9 ps from the band into the spine after extraction
slice_route_4,e40d337,rqa_slice,final,12,69.66x140.40,14.4,0,-1.0,0,0,,,,route repair with 30% slew and 15 ps hold margins and the ECO's hold guard: no slew violation; hold at FF -1.0 ps on scan_in[3]; the top has not been built on it
slice_route_5,2148ab3,rqa_slice,final,12,69.66x140.40,17.4,0,8.1,0,0,3451.2,24557,56.5,hold margin 22 ps at global route and the ECO's hold guard at 6 ps; sign-off PASS
top_route_6,e439ea7,rqa_top,final,12,178.85x612.90,16.9,0,0.6,0,0,3224.1,22536,,"views of slice_route_5; ECO and final at b449919 (DRT-1231 freed in a new route session); sign-off FAIL on latch names, clock slew at TT, IR at the bumps and 5 spacing markers"
top_route_7,829f986,rqa_top,detailed route,12,178.85x612.90,-0.4,-0.4,-10.4,0,0,,,,placement of top_route_6; clock wires estimated as they extract and no band allowance; detailed route by hand at 4 threads with no marker; figures of the extracted routed database before the ECO
top_scan_1,75be6f7,rqa_top,tree,4,178.85x612.90,147.7,,,,,,,,stitching by region on the synthesis and views of top_route_6; worst scan-input setup +317.9 ps at SS with placement parasitics; top scan check passes on the tree database
top_grid_ir,a5a00ab,rqa_top,global route,12,178.85x612.90,38.5,,7.9,0,,,20091,,grid and bump columns redesigned for sign-off's slice load; PSM with sign-off's resistances reads 1.26% VDD and 1.78% VSS at the bumps; sign-off not run
slice_route_6,2678d53,rqa_slice,final,12,69.66x140.40,15.2,0,7.6,0,0,5347,25243,56.6,first layout of the RTL after freeze; SIGNOFF PASS; no restart of the route stage needed
top_route_8,2678d53,rqa_top,final,12,178.85x612.90,61.4,0,6.3,0,0,3244,22422,,first make signoff; sign-off FAIL on three stale pending rows and clock slew at TT 72.8 ps; budget report misses at SS (cand_in_data 379.0 of 360 ps)
slice_route_7,039588c,rqa_slice,final,12,69.66x140.40,15.2,0,-1.8,0,0,,,,"chain outputs at 30 fF; sign-off FAIL on one hold endpoint at FF (scan_in[2], -1.8 ps); stopped before the top"
top_route_9,b140215,rqa_top,final,12,178.85x612.90,62.2,0,5.4,0,0,3244,22426,,SIGNOFF PASS on slice_route_6; detailed route with the H-tree at triple spacing and ECO driver copies on slow clock leaves; own flat skew at FF 100.2 ps (limit 100)
slice_route_8,1eba9ab,rqa_slice,final,12,69.66x140.40,14.9,0,10.4,0,0,,26751,58.3,chain outputs at 30 fF and hold margin 30 ps at global route; SIGNOFF PASS
top_route_10,1eba9ab,rqa_top,final,12,178.85x612.90,84.9,0,5.7,0,0,3232,22300,,make signoff on slice_route_8 with synthesis and the slice to its tree kept in build; SIGNOFF PASS at both levels; every own check passes
slice_route_9,ad34700,rqa_slice,final,12,69.66x140.40,14.9,0,10.4,0,0,,26751,58.3,release run (make signoff from an empty build folder); flow of 1eba9ab; SIGNOFF PASS
top_route_11,ad34700,rqa_top,final,12,178.85x612.90,18.6,0,5.7,0,0,3249,22501,,release run (make signoff from an empty build folder) on slice_route_9; SIGNOFF PASS at both levels; every own check passes
slice_route_10,2d5bc2b,rqa_slice,final,12,69.66x140.40,15.0,0,10.4,0,0,,26751,58.3,release 1.0 rebuilt from an empty build folder (flow of 1eba9ab); SIGNOFF PASS under --release at 987db55 on the bench of b78e9e1
top_route_12,2d5bc2b,rqa_top,final,12,178.85x612.90,18.6,0,5.7,0,0,3249,22501,,release 1.0 rebuilt on slice_route_10 from an empty build folder; SIGNOFF PASS under --release at 987db55 on the bench of b78e9e1; every own check passes
slice_route_11,9f10ade,rqa_slice,final,12,69.66x140.40,13.2,0,0.9,0,0,3641,26606,59,first slice with gated macro clocks (trunk from clk_regs); macro pins 32 ps late; hold repair at global route stopped 7.9 ps short; power check alone 19.89 mW; route stage finished by hand after its script was edited mid-run
slice_route_12,20d7a80,rqa_slice,final,12,69.66x140.40,15.9,0,13.2,0,0,3663,26763,59,first release run of 1.1 (make signoff from an empty build folder); SIGNOFF FAIL on record wire_length_um alone (174914 against release 1.0 170208); power 19.90 mW; top not finished at the stop
top_route_13,20d7a80,rqa_top,final,12,178.85x612.90,39.3,0,6.9,0,1,3216,22104,,"top of the first release run of 1.1 around slice_route_12; ECO and final finished in the same build folder; sign-off placement and slack pass, routing fails on one M6 spacing marker beside the H-tree trunk landing (router moved an untouched band net there)"
top_eco_2,6143078,rqa_top,final,12,178.85x612.90,39.3,0,6.9,0,0,3216,22104,,ECO stage of 6143078 (H-tree wires read back from DEF before the ECO route) on the routed top_route_13; sign-off placement slack and routing pass
slice_route_13,6143078,rqa_slice,final,12,69.66x140.40,15.9,0,13.2,0,0,3663,26763,59,second release run of 1.1 (make signoff from an empty build folder); 6_final.odb the same as slice_route_12; SIGNOFF PASS under --release with record and power goal (19.90 mW); top of the run unfinished at the stop
slice_route_14,c727ba3,rqa_slice,final,12,69.66x140.40,15.9,0,13.2,0,0,3663,26763,59,release run of 1.1 (make signoff from an empty build folder); 6_final.odb the same as slice_route_12 and slice_route_13; SIGNOFF PASS under --release with record and power goal (19.90 mW)
top_route_15,c727ba3,rqa_top,final,12,178.85x612.90,39.3,0,6.9,0,0,3216,22104,,release run of 1.1 around slice_route_14; 6_final.odb the same as top_eco_2; SIGNOFF PASS under --release with record and power goal (173.61 mW); every own check passes
slice_route_15,40f7e77,rqa_slice,final,12,69.66x140.40,15.6,0,6.8,0,0,3473,25305,57,hold repaired at global route by class of path (15 ps from registers and 30 ps from ports) and on the extracted slice in the ECO stage; route from release 1.1's tree stage; 546 hold buffers against 2400; sign-off passes but the record's cell area (moved 4.1%)
slice_route_16,cb3e0c0,rqa_slice,final,12,69.66x140.40,15.0,0,7.1,0,0,3471,25271,57,slice_route_15 with branch buffers moved to their loads where a macro stood between; register clock spread at FF 18.2 ps against 41.4; 505 hold buffers; SIGNOFF PASS with --record (runs/signoff.csv renewed for the slice)
top_route_16,58c8afa,rqa_top,final,12,178.85x612.90,22.7,0,5.6,0,0,3201,22313,,top without SLVT from synthesis (0.19% SLVT; own leakage at TT 14.4 uW against 37.2) with pclk's root on the default rule (5 global-route passes) and local trees balanced at SS and FF; around slice_route_15; flat skew 56.6/82.3 ps at SS/FF (42.0/61.2 with slice_route_16 linked in); 1131 hold buffers
slice_route_17,ac956f5,rqa_slice,final,12,69.66x140.40,15.3,0,8.4,0,0,3578,25780,58,"first slice on the port mends; global route overflowed by 8 in the configuration gap and 66 nets took detours (three clock nets); sign-off failed electrical (slew 0.364 ns at SS) and clocks (port skew, clock slew)"
slice_route_18,971b587,rqa_slice,final,12,69.66x140.40,16.1,0,7.5,0,0,3583,25670,58,"port mends with the configuration gap at 6.48 um; global route clean with no detour; sign-off's timing, electrical, clock and power groups pass; runs/signoff.csv renewed for the slice (--record)"
top_route_18,971b587,rqa_top,final,12,178.85x612.90,29.7,0,4.4,0,0,3201,22321,,port mends around eight slice_route_18; ECO route restarted once on DRT-1231; 1098 hold buffers; SLVT 0.26%
slice_route_19,c5565d9,rqa_slice,final,12,69.66x140.40,15.4,0,8.9,0,0,3584,25681,57.9,first release run of 1.2 (make signoff from an empty build); SIGNOFF PASS under --release; detailed placement 0.2 um longer in HPWL than slice_route_18 and every later database differs
top_route_19,c5565d9,rqa_top,final,12,178.85x612.90,29.0,0,4.3,0,0,3222,22558,,first release run of 1.2 around eight slice_route_19; SIGNOFF FAIL on crossings (six unnamed flops of the APB response word known by the net response_rdata; entry mended and --only crossings passed); own check count-cells failed at 217739 cells (+5.7%); 1172 hold buffers
slice_route_20,5338925,rqa_slice,final,8,69.66x140.40,17.4,0,7.6,0,0,3313,24376,55.1,list depth 8 (built from 9fa58d6 with no slice input changed); SIGNOFF PASS (27 checks) and runs/signoff.csv renewed for the slice (--record); 23342 cells placed
top_route_20,5338925,rqa_top,final,8,178.85x612.90,34.7,0,6.1,0,0,3401,23963,,three-slot extractor around eight slice_route_20; SIGNOFF PASS (28 checks) with --record; 207901 cells placed (+0.9%); flat skew with the macros 112.9 ps at SS (limit 100); 1537 hold buffers
slice_route_21,c750875,rqa_slice,final,8,69.66x140.40,16.3,0,7.4,0,0,3315,,,slice_route_20's placement from the clock tree with sinks across a macro moved to a leaf on their side; SIGNOFF PASS (28 checks) with the record of slice_route_20 within 2%; flat timing with it in top_route_20's top passes (78.4 ps with the macros at SS)
slice_route_22,cc145a2,rqa_slice,final,8,69.66x140.40,15.8,0,7.4,0,0,3315,24391,55.1,second release run of 1.2 (make signoff from an empty build); SIGNOFF PASS under --release (28 checks); 23342 cells placed; 710 hold buffers
top_route_21,cc145a2,rqa_top,final,8,178.85x612.90,17.5,0,6.0,0,0,3357,23588,,second release run of 1.2 around eight slice_route_22; SIGNOFF FAIL under --release on record only (wire length 434962 um against 452469 recorded; band 2%); every own check passes; flat skew with the macros 74.9 ps at SS; 1365 hold buffers; ECO route in 4 router passes
slice_route_23,7bd7d5d,rqa_slice,final,8,69.66x140.40,16.4,0,7.4,0,0,3315,24391,55.1,third release run of 1.2 (make signoff from an empty build); SIGNOFF PASS under --release (28 checks); 23342 cells placed; 710 hold buffers; wire 160520 um against 160518 recorded
top_route_22,7bd7d5d,rqa_top,final,8,178.85x612.90,18.5,0,6.0,0,0,3392,23947,,third release run of 1.2 around eight slice_route_23; SIGNOFF FAIL under --release on electrical (one pin at 333.6 ps of slew at SS against 320) and record (wire length 443705 um against 434962 recorded; band 2%); every own check passes; flat skew with the macros 83.8 ps at SS; 1508 hold buffers
slice_route_24,80a43d7,rqa_slice,final,8,69.66x140.40,15.5,0,7.3,0,0,3315,24391,55.1,"make slice-final in a fresh clone with the detailed route in a session of its own; a second build gives an equal layout and byte-equal views for the top; record build (sign-off placement, slack and routing with --record); 710 hold buffers"
top_route_23,26702d8,rqa_top,final,8,178.85x612.90,20.5,0,3.6,0,0,3383,23809,,"make top-final around slice_route_24 with the ECO's second round (0 slew or capacitance violations found, so it stopped); record build (sign-off placement, slack, routing and electrical pass; --record); wire 449249 um; 1510 hold buffers"
slice_route_25,c27782b,rqa_slice,final,8,69.66x140.40,15.5,0,7.3,0,0,3315,24391,55.1,release 1.2 (make signoff from an empty build); SIGNOFF PASS under --release (28 checks); final DEF and netlist equal to slice_route_24's; 23342 cells placed; 710 hold buffers
top_route_24,c27782b,rqa_top,final,8,178.85x612.90,20.5,0,3.6,0,0,3383,23809,,release 1.2 around eight slice_route_25; SIGNOFF PASS under --release (29 checks); record 22 of 22; final netlist equal to top_route_23's; every own check passes; flat skew with the macros 82.5 ps at SS; 1510 hold buffers
