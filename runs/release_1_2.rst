Release 1.2
===========

``make signoff NUM_CORES=8`` at commit c27782b, started 19:54 and ended
22:29 (2 h 35 min) on the project's machine (15 cores, 47 GB), in a fresh
clone of the repository with an empty build folder. Every stage of both
levels, from synthesis on, both sign-offs under ``--release``, the own
checks and the hand-off ran in this command. Beside it ran only a
Verilator build on four threads and its simulation on one core, during
the slice's build (below). The slice is
``slice_route_25`` and the top ``top_route_24``.

The RTL, bench, constraints and flow at c27782b are those of 26702d8, the
commit of the record's top build (``top_route_23``, around
``slice_route_24`` at 80a43d7; ``runs/release_1_2_run_3.rst``); the
commits after it change documents and run records only. Both levels came
out as that build made them:

- the slice's final DEF and netlist are equal to ``slice_route_24``'s,
  its SPEF is equal but for its date line, and the slice views that the
  top read (``rqa_slice_SS.lib``, ``rqa_slice_TT.lib``,
  ``rqa_slice_FF.lib``, ``rqa_slice.lef``) are byte-equal to those of
  ``top_route_23``;
- the top's netlist and floorplan are byte-equal to ``top_route_23``'s.
  Its detailed placement mirrored 7,935 cells where that build mirrored
  7,934 (HPWL 393,178.7 um against 393,178.5 um); the detailed route gave
  448,282 um in both, the ECO took the same steps (304 cells, 612 nets,
  one net freed after DRT-1231), its route ended at 449,248 um in both, and
  the final netlist is byte-equal. The ECO's second round found no slew or
  capacitance over its limit and stopped.

The three earlier release runs of 1.2 stay as records
(``runs/release_1_2_run_1.rst`` to ``runs/release_1_2_run_3.rst``).

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-27T19:54:21 at c27782b
   slice_build pass 23 min
   slice_signoff pass 43 min SIGNOFF PASS
   top_build pass 74 min
   check_reset pass 0 min
   count_cells pass 0 min
   check_scan_slice pass 0 min
   check_scan_exit pass 0 min
   check_shares_slice pass 0 min
   check_shares_top pass 0 min
   flat_timing pass 5 min
   flat_ir pass 5 min
   check_scan_top pass 14 min
   budget_report pass 15 min
   top_tap_report pass 0 min
   handoff pass 2 min
   top_signoff pass 57 min SIGNOFF PASS
   signoff: ended 2026-12-27T22:29:37

Verdicts
--------

=======================  =====================================================
level                    verdict
=======================  =====================================================
``rqa_slice``            SIGNOFF PASS under ``--release``: 28 passed; not
                         applicable: lock, frozen, antenna, rebuilt, levels,
                         faults
``rqa_top``              SIGNOFF PASS under ``--release``: 29 passed; not
                         applicable: lock, frozen, antenna, rebuilt, faults
=======================  =====================================================

The lock check is not applicable in a clone outside the project's folder;
``signoff lock`` in the project's folder gave LOCK PASS, and the lock
holds no file that the clone lacks or holds otherwise.

Every goal is met: the slice's power, 19.52 mW against 25.7 mW (goals: 3
of 3 items passed), and at the top the bench's 128 bits of burst data, one
grant and one request a cycle, a request latency of 18 cycles against 20,
and the power of the top with its eight slices, 171.34 mW against 216 mW
(5 of 5). The record passed at both levels (21 of 21 and 22 of 22 items),
``bench_header_chain_latency_cycles`` at 19 among them.

=================================  ======================  ======================
figure                             ``slice_route_25``      ``top_route_24``
=================================  ======================  ======================
power at TT on the workload        19.52 mW (goal 25.7)    171.34 mW (goal 216)
setup at SS                        +15.5 ps                +20.5 ps
setup at TT and FF                 +94.7 ps, +138.2 ps     +213.6 ps, +296.6 ps
hold at SS, TT and FF              +21.8, +12.5, +7.3 ps   +27.1, +14.4, +3.6 ps
clock slew at TT                   17.4 ps                 34.6 ps
static IR drop                     0.23% VDD, 0.22% VSS    0.97% VDD, 0.94% VSS
cell area                          3,314.9 um2             3,382.9 um2
wire length                        160,519 um              449,249 um
utilization (sign-off)             55.1%                   --
mutants, all                       100% (30 of 30)         90% (27 of 30)
mutants, control                   95% (19 of 20)          85% (17 of 20)
lines and branches                 100%, 100%              99.8%, 99.6%
=================================  ======================  ======================

The survivors are those of the earlier runs of 1.2: top 19, 21, 27 (all)
and 95, 105, 109 (control), slice 109 (control); ``doc/verification.rst``
gives each one's reason.

Power by release
----------------

=======================  ======================  ======================  ======================
level                    release 1.0             release 1.1             release 1.2
=======================  ======================  ======================  ======================
slice                    36.81 mW                19.90 mW                19.52 mW
                         (``slice_route_10``)    (``slice_route_14``)    (``slice_route_25``)
top with eight slices    308.97 mW               173.61 mW               171.34 mW
                         (``top_route_12``)      (``top_route_15``)      (``top_route_24``)
=======================  ======================  ======================  ======================

Own checks
----------

=============================  ==================================================
check                          result
=============================  ==================================================
reset, four-state              pass, 443 clk and 49 pclk samples, 0 unknown
scan shift, slice              pass, four chains of 733 and 734 cycles
scan shift, top                pass, eight chains of 3,296 or 3,297 cycles and
                               the APB chain of 81
scan exit, slice               pass on 8 seeds
SLVT and hold-buffer shares    slice 5.50% and 2.20% (710 hold buffers), top
                               0.53% and 3.26% (1,510)
flat timing, SS and FF         pass in both modes: setup +20.5 ps at SS, hold
                               +3.6 ps at FF; skew 50.0 ps at SS and 68.7 ps
                               at FF over 26,460 register clock pins (82.5
                               and 68.7 ps with the 48 macro clock pins);
                               insertion 541.8 ps at SS and 364.2 ps at FF;
                               tap spread 16.2 ps at SS and 14.5 ps at FF;
                               16 neighbour links met, worst hold 66.5 ps at
                               FF
flat IR                        slice 0.36% and 0.35%, top 0.66% and 0.69%,
                               together 1.01% and 1.04%
slice budgets by placement     pass at SS and FF in all eight copies; smallest
                               margin 5.6 ps (``cand_out_data`` of
                               ``u_slice_4``, late, SS); ``cand_in_data`` at
                               most 288.9 of 360 ps
tap report                     spread early 15.2 and late 17.0 ps at SS,
                               13.3 and 15.2 ps at FF
hand-off views                 15 views written and checked
cells as placed                pass, 207,925 (slice 23,342, top 21,189), 0.9%
                               above 206,000
=============================  ==================================================

The flat-timing and tap-report excerpt of this run is
``runs/flat_timing_top_route_24.txt``, and the layout pictures are
``runs/images/slice_route_25.png`` and ``runs/images/top_route_24.png``.

Latency behind header chains on every slice
-------------------------------------------

The bench's ``header_chain`` sweeps slices 3 and 7, the two whose
requests wait longest for the column. Beside this run, a copy of the
bench at c27782b, outside the repository, with the slice list of
``header_chain`` widened to all eight slices and its watchdog raised from
100 to 400 us, was compiled by Verilator and run on one core: 5,760 bursts
(0 to 14 headers, 12 pointers, 4 phases, 8 slices), none over 20 cycles,
BENCH PASS. The worst latency was 15, 16, 18 and 19 cycles on slices 0, 1,
2 and 3, and the same on slices 4 to 7, for every chain length. The
widened sweep is not part of the bench.

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates, as does every power figure on the macros.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
