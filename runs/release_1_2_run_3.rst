Third release run of 1.2
========================

``make signoff NUM_CORES=8`` at commit 7bd7d5d, started 14:12 and ended
17:03 (2 h 51 min) on the project's machine (15 cores, 47 GB), in a fresh
clone of the repository with an empty build folder. Its RTL, constraints
and flow are those of the second release run (cc145a2), and the record
holds the second run's placement, slack and routing figures. The slice is
``slice_route_23`` and the top ``top_route_22``.

The slice signed off under ``--release``. The top failed two checks,
``electrical`` and ``record``, so the run is not a release. Every own
check passed. Release 1.1 (c727ba3) stays the last release.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-27T14:12:53 at 7bd7d5d
   slice_build pass 34 min
   slice_signoff pass 46 min SIGNOFF PASS
   top_build pass 68 min
   check_reset pass 0 min
   count_cells pass 0 min
   check_scan_slice pass 0 min
   check_scan_exit pass 1 min
   check_shares_slice pass 0 min
   check_shares_top pass 0 min
   flat_timing pass 5 min
   flat_ir pass 5 min
   check_scan_top pass 14 min
   budget_report pass 19 min
   top_tap_report pass 0 min
   handoff pass 2 min
   top_signoff FAIL 67 min SIGNOFF FAIL
   signoff: ended 2026-12-27T17:03:28

Verdicts
--------

=======================  =====================================================
level                    verdict
=======================  =====================================================
``rqa_slice``            SIGNOFF PASS under ``--release``: 28 passed; not
                         applicable: lock, frozen, antenna, rebuilt, levels,
                         faults
``rqa_top``              SIGNOFF FAIL under ``--release``: 27 passed; failed:
                         electrical, record; not applicable: lock, frozen,
                         antenna, rebuilt, faults
=======================  =====================================================

The lock check is not applicable in a clone outside the project's folder.

The two misses at the top
-------------------------

::

   FAIL  electrical   11 of 13 items passed, 805 s
           fail slew/func/SS: 1 pins over; worst _18804_/Y 0.3336 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _18804_/Y 0.3336 ns (at most 0.32)
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 4.437e+05, recorded as 4.3496e+05 (within 8.7e+03)

``_18804_`` is an ``INVx2`` behind a spine register's inverted output,
driving ``g_spine[1].u_spine.pair1_cfg_wdata_q[8]`` towards the slices. On
the extracted routed top the ECO found one slew violation (another pin),
repaired it and left none on its estimate of the nets it changed; once
those nets were routed, this inverter's net read 333.6 ps at SS. The
flow's own report of the final database shows it
(``6_final.electrical.rpt``), but no stage acts on it.

The top's wire is 443,705 um, 2.0% above the 434,962 um recorded from the
second release run, 43 um beyond the band. The top's netlist and
floorplan are byte-equal to the second run's, and the slice's abstract is
too. Its timing views differ in the second decimal of a picosecond, since
the slice's detailed route does not repeat from one build to the next,
and the top's timing-driven global placement follows them: detailed
placement ended at 388,115 um of HPWL against 381,303 um, and every later
stage differs. The slice itself lands within its record (160,520 um
against 160,518 um).

Figures
-------

=================================  ======================  ======================
figure                             ``slice_route_23``      ``top_route_22``
=================================  ======================  ======================
power at TT on the workload        19.52 mW (goal 25.7)    171.43 mW (goal 216)
setup at SS                        +16.4 ps                +18.5 ps
setup at TT and FF                 +93.6 ps, +138.0 ps     +214.9 ps, +296.7 ps
hold at SS, TT and FF              +22.0, +12.6, +7.4 ps   +22.6, +11.8, +6.0 ps
clock slew at TT                   17.3 ps                 24.0 ps
static IR drop                     0.23% VDD, 0.22% VSS    1.00% VDD, 0.94% VSS
cell area                          3,314.9 um2             3,391.8 um2
wire length                        160,520 um              443,705 um
utilization (sign-off)             55.1%                   --
mutants, all                       100% (30 of 30)         90% (27 of 30)
mutants, control                   95% (19 of 20)          85% (17 of 20)
lines and branches                 100%, 100%              99.8%, 99.6%
=================================  ======================  ======================

The survivors are those of the second run: top 19, 21, 27 (all) and 95,
105, 109 (control), slice 109 (control).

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
SLVT and hold-buffer shares    slice 5.67% and 2.20% (710 hold buffers), top
                               0.31% and 3.25% (1,508)
flat timing, SS and FF         pass in both modes: setup +18.5 ps at SS, hold
                               +6.0 ps at FF; skew 51.6 ps at SS and 68.5 ps
                               at FF over 26,460 register clock pins (83.8
                               and 68.5 ps with the 48 macro clock pins);
                               insertion 543.8 ps at SS and 364.3 ps at FF;
                               tap spread 15.4 ps at SS and 13.8 ps at FF;
                               16 neighbour links met, worst hold 61.6 ps at
                               FF
flat IR                        slice 0.36% and 0.35%, top 0.76% and 0.63%,
                               together 1.12% and 0.98%
slice budgets by placement     pass at SS and FF in all eight copies;
                               ``cand_in_data`` at most 289.5 of 360 ps
tap report                     spread early 14.6 and late 16.2 ps at SS,
                               12.7 and 14.4 ps at FF
hand-off views                 15 views written and checked
cells as placed                pass, 207,946 (slice 23,342, top 21,210), 0.9%
                               above 206,000
=============================  ==================================================

The flat-timing and tap-report excerpt of this run is
``runs/flat_timing_top_route_22.txt``, and the layout pictures are
``runs/images/slice_route_23.png`` and ``runs/images/top_route_22.png``.

What changed after the run
--------------------------

- The slice's detailed route runs in a session of its own, from the
  database written after the global route and the repairs. Two such
  sessions on this run's slice, at four threads each, wrote byte-equal
  routed databases (markers 8,021, 1,232, 754, 22 and 0 after each pass,
  160,519 um in both). In the session of the global route, the same
  router had parted within its first pass from byte-equal inputs
  (``runs/rebuild_repeat.rst``).
- The top's ECO takes a second round on the routed ECO: it extracts it,
  and when any slew or capacitance is over its limit it repairs those
  alone and routes the changed nets again (26702d8). On a copy of this
  run's routed ECO the round found the one violation, changed 3 cells and
  6 nets, and left the final database with no slew or capacitance
  violation; sign-off's electrical check on it passed 13 of 13 items
  (``--only electrical``, an output folder of its own).
- The record was renewed from a build of both levels on the mended flow:
  ``make slice-final NUM_CORES=8`` at 80a43d7 (``slice_route_24``) and
  ``make top-final NUM_CORES=8`` at 26702d8 around it (``top_route_23``),
  each in a fresh clone with an empty build folder, then sign-off's
  placement, slack and routing checks with ``--record`` at both levels,
  and electrical at the top, each with an output folder of its own
  (SIGNOFF PARTIAL, as ``--only`` gives, every check run passed). The
  ECO's second round found no slew or capacitance over its limit on that
  top and stopped. Recorded:

  =================  ====================  ====================
  figure             ``slice_route_24``    ``top_route_23``
  =================  ====================  ====================
  cell area          3,314.9 um2           3,382.9 um2
  wire length        160,519 um            449,249 um
  setup slack        +15.5 ps              +20.5 ps
  hold slack         +7.3 ps               +3.6 ps
  =================  ====================  ====================

  The bench, power and area figures of the record were not renewed.
  ``make flat-timing`` on that build passed in both modes at SS and FF:
  hold +3.6 ps at FF, skew 50.0 ps at SS and 68.7 ps at FF (82.5 ps at
  SS with the macro clock pins). No other own check was run on it.

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates, as does every power figure on the macros.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
