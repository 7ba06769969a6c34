First release run of 1.2
========================

``make signoff NUM_CORES=8`` at commit c5565d9, started 19:42 and ended
23:04 (3 h 21 min) on the project's machine (15 cores, 47 GB), in a fresh
clone of the repository with an empty build folder. It is the first run of
the whole command on the RTL with the mends of the defects found at the
ports. The slice is ``slice_route_19`` and the top ``top_route_19``. A CI
dry run on another clone of c5565d9 shared the machine for the slice's
first 43 minutes.

The slice signed off under ``--release``. The top failed one check,
``crossings``, and the own check of the cell count failed, so the run is
not a release. Release 1.1 (c727ba3) stays the last release.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-26T19:42:41 at c5565d9
   slice_build pass 42 min
   slice_signoff pass 53 min SIGNOFF PASS
   top_build pass 75 min
   check_reset pass 0 min
   count_cells FAIL 0 min
   check_scan_slice pass 1 min
   check_scan_exit pass 1 min
   check_shares_slice pass 0 min
   check_shares_top pass 0 min
   flat_timing pass 8 min
   flat_ir pass 7 min
   check_scan_top pass 23 min
   budget_report pass 24 min
   top_tap_report pass 0 min
   handoff pass 3 min
   top_signoff FAIL 83 min SIGNOFF FAIL
   signoff: ended 2026-12-26T23:04:06

Verdicts
--------

=======================  =====================================================
level                    verdict
=======================  =====================================================
``rqa_slice``            SIGNOFF PASS under ``--release``: 28 passed; not
                         applicable: lock, frozen, antenna, rebuilt, levels,
                         faults
``rqa_top``              SIGNOFF FAIL under ``--release``: 28 passed; failed:
                         crossings; not applicable: lock, frozen, antenna,
                         rebuilt, faults
=======================  =====================================================

The record passed at both levels (20 of 20 and 21 of 21 items), and both
power goals are met (slice 20.32 mW against 25.7, top with its eight
slices 177.06 mW against 216).

Crossings at the top
--------------------

Sign-off's crossing check found six clk-to-pclk paths with no
``[[crossing]]`` entry::

   FAIL  crossings    6 of 7 items passed, 961 s
         fail unlisted/func: 6 crossings with no [[crossing]] entry:
         response_rdata[31] (clk) to u_apb_slave.u_sync_response.stage_first[31] (pclk)

The six start at bits 22, 23 and 28 to 31 of the APB response word. Since
the port mends the word (``u_apb_target.rdata_q``) has no reset, and
synthesis now leaves those six of its flops unnamed (``_32949_`` and the
like in ``1_synth.v``, each driving an inverter onto the net
``response_rdata``). The check then names them by that net, which the
entry for the response did not list. The design is right: they are the
same register and take the same synchronizer. The entry now lists
``response_rdata`` beside ``u_apb_target.rdata_q``, with the reason. The
trials of the mended RTL had not run the top's crossing check.

``signoff run signoff/rqa_top.toml --only crossings`` with the mended entry,
on this run's build folder and its own output folder, then passed::

   PASS  crossings    7 of 7 items passed, 54 s

The rest of the top's sign-off is not rerun by that, so the top is not
signed off on this run.

Cell count
----------

::

   slice 24659 cells, top 20467 cells, whole design 217739 cells, +5.7% against 206000
   FAIL whole design is +5.7% from the planned 206000 cells (tolerance 5.0%)

Release 1.1 placed 23,866 cells a slice and 20,126 at the top (211,054 in
all). The port mends added 793 placed cells a slice (the grant folds, the
separate type and replace kind, and the list's insert of unlisted flows)
and 341 at the top. The plan sets the list depth (``CAND_DEPTH``, 12 now,
8 to 24 allowed) to bring the design nearest 206,000 cells as placed, and
the count is to be taken again after a change. The miss stands in
``signoff/pending`` under ``count-cells``. A new depth changes the slice
and needs both levels laid out again, so it was not done in this session.

Figures
-------

=================================  ======================  ======================
figure                             ``slice_route_19``      ``top_route_19``
=================================  ======================  ======================
power at TT on the workload        20.32 mW (goal 25.7)    177.06 mW (goal 216)
setup at SS                        +15.4 ps                +29.0 ps
setup at TT and FF                 +93.5 ps, +134.1 ps     +220.8 ps, +299.4 ps
hold at SS, TT and FF              +23.7, +14.0, +8.9 ps   +26.9, +13.1, +4.3 ps
clock slew at TT                   41.4 ps                 50.4 ps
static IR drop                     0.30% VDD, 0.29% VSS    1.08% VDD, 1.17% VSS
cell area                          3,584.4 um2             3,222.0 um2
wire length                        177,902 um              424,286 um
utilization (sign-off)             57.9%                   --
mutants, all                       100% (30 of 30)         90% (27 of 30)
mutants, control                   95% (19 of 20)          80% (16 of 20)
lines and branches                 100%, 100%              99.8%, 99.5%
=================================  ======================  ======================

Own checks
----------

=============================  ==================================================
check                          result
=============================  ==================================================
reset, four-state              pass, 443 clk and 49 pclk samples, 0 unknown
scan shift, slice              pass, four chains of 813 and 814 flops
scan shift, top                pass, eight chains of 3,608 or 3,609 flops and
                               the APB chain of 81
scan exit, slice               pass on 8 seeds
SLVT and hold-buffer shares    slice 3.03% and 1.56% (544 hold buffers), top
                               0.19% and 2.66% (1,172)
flat timing, SS and FF         pass in both modes: setup +15.4 ps at SS, hold
                               +4.3 ps at FF; skew 50.2 ps at SS and 71.2 ps
                               at FF over 28,954 register clock pins (81.2
                               and 71.2 ps with the 48 macro clock pins);
                               insertion 517.5 ps at SS; 16 neighbour links
                               met, worst hold 58.2 ps at FF
flat IR                        slice 0.36% and 0.35%, top 0.77% and 0.72%,
                               together 1.12% and 1.07%
slice budgets by placement     pass at SS and FF in all eight copies;
                               ``cand_in_data`` at most 297.7 of 360 ps
tap report                     12.3 ps at SS and 10.6 ps at FF
hand-off views                 15 views written and checked
cells as placed                FAIL, 217,739 (slice 24,659, top 20,467), 5.7%
                               above 206,000 against the check's 5%
=============================  ==================================================

Repeatability
-------------

The slice's synthesized netlist and floorplan are those of
``slice_route_18`` (971b587), but its detailed placement ended 0.2 um
longer in HPWL (133,932.9 against 133,932.7 um), and every later database
differs; setup at SS reads +15.4 ps against +16.1 ps. The top's netlist
differs from ``top_route_18``'s, since the extractor's order assertion was
rewritten in between (6834fed). Both stay within the record.

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates, as does every power figure on the macros.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
- The test ``reused_entry`` came after c5565d9 and is not in this run's
  bench or mutant figures.
