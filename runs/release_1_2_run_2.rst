Second release run of 1.2
=========================

``make signoff NUM_CORES=8`` at commit cc145a2, started 07:26 and ended
10:36 (3 h 10 min) on the project's machine (15 cores, 47 GB), in a fresh
clone of the repository with an empty build folder. It is the first run of
the whole command on the list depth of 8, the three-slot extractor and the
slice's clock step that moves sinks across a macro. The slice is
``slice_route_22`` and the top ``top_route_21``. A CI dry run on another
clone of cc145a2 shared the machine for the slice's first 43 minutes
(12 passed, 0 failed).

The slice signed off under ``--release``. The top failed one check,
``record``, on its wire length, so the run is not a release. Every other
check of both levels and every own check passed. Release 1.1 (c727ba3)
stays the last release.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-27T07:26:36 at cc145a2
   slice_build pass 39 min
   slice_signoff pass 49 min SIGNOFF PASS
   top_build pass 75 min
   check_reset pass 0 min
   count_cells pass 0 min
   check_scan_slice pass 0 min
   check_scan_exit pass 1 min
   check_shares_slice pass 0 min
   check_shares_top pass 0 min
   flat_timing pass 6 min
   flat_ir pass 6 min
   check_scan_top pass 16 min
   budget_report pass 17 min
   top_tap_report pass 0 min
   handoff pass 2 min
   top_signoff FAIL 74 min SIGNOFF FAIL
   signoff: ended 2026-12-27T10:36:27

Verdicts
--------

=======================  =====================================================
level                    verdict
=======================  =====================================================
``rqa_slice``            SIGNOFF PASS under ``--release``: 28 passed; not
                         applicable: lock, frozen, antenna, rebuilt, levels,
                         faults
``rqa_top``              SIGNOFF FAIL under ``--release``: 28 passed; failed:
                         record; not applicable: lock, frozen, antenna,
                         rebuilt, faults
=======================  =====================================================

The lock check is not applicable in a clone outside the project's folder.
The top's crossing check passed (7 of 7 items), with the entry mended after
the first release run.

The record at the top
---------------------

Sign-off compares each main figure with ``runs/signoff.csv``, within 2%::

   FAIL  record       21 of 22 items passed, 0 s
         fail wire_length_um: 4.3496e+05, recorded as 4.5247e+05 (within 9.05e+03)

The recorded figures of the top came from ``top_route_20``, the trial top
built around ``slice_route_20``. This run's top is built around the slice
with the mended clock step, carries 1,365 hold buffers against 1,537, and
its ECO route closed in 4 passes of the detailed router against 21 on the
trial. Its wire is 17,507 um (3.9%) shorter. Every other recorded figure is
within its band, the setup slack closest to its edge (+17.5 ps against
+34.7 ps recorded, within 23.5 ps).

The record was not renewed inside the run, since the release run writes no
record. After the run, sign-off's placement, slack and routing checks ran
on this run's build folder with ``--record`` at both levels (``--only
placement,slack,routing``, an output folder of their own, SIGNOFF PARTIAL
as ``--only`` gives), and wrote this run's cell area, wire length, setup
and hold slack of both levels to ``runs/signoff.csv``. The power, bench
and area figures were not renewed: they are within 0.2% of the record at
both levels. The next release run is judged against that record.

Figures
-------

=================================  ======================  ======================
figure                             ``slice_route_22``      ``top_route_21``
=================================  ======================  ======================
power at TT on the workload        19.52 mW (goal 25.7)    171.25 mW (goal 216)
setup at SS                        +15.8 ps                +17.5 ps
setup at TT and FF                 +93.2 ps, +137.8 ps     +214.3 ps, +294.2 ps
hold at SS, TT and FF              +22.0, +12.6, +7.4 ps   +23.4, +14.6, +6.0 ps
clock slew at TT                   17.3 ps                 46.1 ps
static IR drop                     0.23% VDD, 0.22% VSS    1.13% VDD, 0.96% VSS
cell area                          3,314.9 um2             3,356.6 um2
wire length                        160,518 um              434,962 um
utilization (sign-off)             55.1%                   --
mutants, all                       100% (30 of 30)         90% (27 of 30)
mutants, control                   95% (19 of 20)          85% (17 of 20)
lines and branches                 100%, 100%              99.8%, 99.6%
=================================  ======================  ======================

The top's setup at SS is set by its own extractor, from
``u_extractor.chain_position_q[3]`` to ``u_extractor.slot_truncated_q[2]``,
a path of the three-slot parse (the trial's worst, +34.7 ps, ran into the
window's crossing table); flat timing gives the same +17.5 ps. The slice
alone reads +15.8 ps against its own port budgets.
The top's survivors are 19, 21, 27 (all) and 95, 105, 109 (control), the
slice's is 109 (control), as listed in ``doc/verification.rst``.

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
                               0.48% and 2.97% (1,365)
flat timing, SS and FF         pass in both modes: setup +17.5 ps at SS, hold
                               +6.0 ps at FF; skew 55.2 ps at SS and 81.3 ps
                               at FF over 26,460 register clock pins (74.9
                               and 81.3 ps with the 48 macro clock pins);
                               insertion 531.1 ps at SS and 360.0 ps at FF;
                               tap spread 12.2 ps at SS and 11.1 ps at FF;
                               16 neighbour links met, worst hold 53.2 ps at
                               FF
flat IR                        slice 0.36% and 0.35%, top 0.68% and 0.61%,
                               together 1.04% and 0.96%
slice budgets by placement     pass at SS and FF in all eight copies;
                               ``cand_in_data`` at most 289.0 of 360 ps
tap report                     spread early 10.7 and late 12.2 ps at SS,
                               9.4 and 10.7 ps at FF
hand-off views                 15 views written and checked
cells as placed                pass, 207,908 (slice 23,342, top 21,172), 0.9%
                               above 206,000
=============================  ==================================================

The flat-timing and tap-report excerpt of this run is
``runs/flat_timing_top_route_21.txt``, and the layout pictures are
``runs/images/slice_route_22.png`` and ``runs/images/top_route_21.png``.

The skew of the registers with the macro clock pins, which failed at SS
on ``top_route_20`` (112.9 ps), reads 74.9 ps: the mended clock step moved
the register that a slice clocked across configuration macro 0.

Repeatability
-------------

The slice's final database differs from ``slice_route_21``'s, which
reran only the clock tree and later stages on ``slice_route_20``'s
placement: setup at SS reads +15.8 ps against +16.3 ps, hold at FF
+7.4 ps in both. The top's ECO route needed 4 router passes here against
21 on the trial, and ``top_build`` took 75 minutes.

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates, as does every power figure on the macros.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
- The power, bench and area figures of the record were not renewed after
  the run.
