Release 1.1
===========

``make signoff NUM_CORES=8`` at commit c727ba3, started 14:38 and ended
19:37 (4 h 59 min) on the project's machine (15 cores, 47 GB), in a fresh clone
of the repository with an empty build folder. Every stage of both levels,
from synthesis on, both sign-offs under ``--release``, the own checks and
the hand-off ran in this command. A CI run (``.ci/run`` with an empty
HOME, on another clean clone of c727ba3) shared the machine for 36 minutes of
the slice's build. The slice is ``slice_route_14`` and the top
``top_route_15``.

The flow, constraints and RTL at c727ba3 are those of 6143078, the commit
of the second release run (``runs/slice_route_13.rst``); the commits after
it add run records, the README and no change to any stage. Both levels
came out as the earlier runs made them:

- the slice's ``6_final.odb`` has the checksum of ``slice_route_12`` and
  ``slice_route_13``;
- the top's global route (``5_1_grt.odb``) has the checksum of
  ``top_route_13``'s, its detailed route log matches it line for line in
  violations and wire length, and its ``6_final.odb`` has the checksum of
  ``top_eco_2``, the ECO stage of 6143078 run on ``top_route_13``'s routed
  database (``runs/top_eco_2.rst``).

The earlier release runs of 1.1 stay as records: the first at 20d7a80
(``runs/slice_route_12.rst``, ``runs/top_route_13.rst``) failed the slice's
record on wire length and the top's routing check on one M6 spacing
marker; the second at 6143078 signed off the slice and ended with the
session before its top was routed.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-25T14:38:15 at c727ba3
   slice_build pass 73 min 
   slice_signoff pass 46 min SIGNOFF PASS
   top_build pass 145 min 
   check_reset pass 0 min 
   check_scan_slice pass 1 min 
   check_shares_slice pass 0 min 
   check_shares_top pass 0 min 
   flat_timing pass 11 min 
   flat_ir pass 11 min 
   check_scan_top pass 30 min 
   budget_report pass 27 min 
   top_tap_report pass 1 min 
   handoff pass 3 min 
   top_signoff pass 80 min SIGNOFF PASS
   signoff: ended 2026-12-25T19:37:54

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
``signoff lock`` with the lock's folder named, on the clone, gave LOCK PASS.

Both power goals are met: sign-off gives the slice 19.90 mW
against 25.7 mW and the top with its eight slices 173.61 mW against
216 mW, both judged as ``[[goal]]`` rows in the run (goals: 2 of 2 items
passed at the slice, 5 of 5 at the top). The record passed at both
levels (20 of 20 and 21 of 21 items).

=================================  ======================  ======================
figure                             ``slice_route_14``      ``top_route_15``
=================================  ======================  ======================
power at TT on the workload        19.90 mW (goal 25.7)    173.61 mW (goal 216)
setup at SS                        +15.9 ps                +39.3 ps
hold at FF                         +13.2 ps                +6.9 ps
clock slew at TT                   47.6 ps                 30.6 ps
static IR drop                     0.37% VDD, 0.30% VSS    1.31% VDD, 1.22% VSS
cell area                          3,662.5 um2             3,215.8 um2
wire length                        174,914 um              411,193 um
mutants, all                       93.3% (28 of 30)        90% (27 of 30)
mutants, control                   85% (17 of 20)          95% (19 of 20)
lines and branches                 100%, 99.5%             99.8%, 99.3%
=================================  ======================  ======================

Power, release 1.0 and 1.1
--------------------------

=======================  ======================  ======================
level                    release 1.0             release 1.1
=======================  ======================  ======================
slice                    36.81 mW                19.90 mW
                         (``slice_route_10``)    (``slice_route_14``)
top with eight slices    308.97 mW               173.61 mW
                         (``top_route_12``)      (``top_route_15``)
=======================  ======================  ======================

Own checks
----------

=============================  ==================================================
check                          result
=============================  ==================================================
reset, four-state              pass, 443 clk and 49 pclk samples, 0 unknown
scan shift, slice              pass, four chains of 786 and 787 flops
scan shift, top                pass, eight chains of 3,500 or 3,501 flops and
                               the APB chain of 81
SLVT and hold-buffer shares    slice 2.42% and 6.72% (2,400 hold buffers), top
                               12.59% and 2.14% (942)
flat timing, SS and FF         pass in both modes: setup +18.2 ps at SS, hold
                               +6.9 ps at FF; skew 66.3 ps at SS and 94.5 ps
                               at FF over 28,090 register clock pins (91.0 and
                               94.5 ps with the 48 macro clock pins);
                               insertion 531.7 ps at SS; 16 neighbour links
                               met, worst hold 59.7 ps at FF
flat IR                        slice 0.36% and 0.39%, top 0.76% and 0.71%,
                               together 1.12% and 1.11%
slice budgets by placement     pass at SS and FF in all eight copies; smallest
                               margin 29.4 ps (``cfg_rsp_rdata`` of
                               ``u_slice_6``, early, SS); ``cand_in_data`` at
                               most 283.1 of 360 ps
tap report                     10.3 ps at SS and 9.2 ps at FF
hand-off views                 15 views written and checked
cells as placed (own check     211,054 (slice 23,866, top 20,126), 2.5% above
``count-cells``, run by hand   206,000; pass
on this run's databases)
=============================  ==================================================

The flat skew at FF, 94.5 ps of the 100 ps allowed, is the figure with the
least room after the top's hold at FF; release 1.0 read 78.2 ps. The
register clock pins span 274.3 ps (``u_status_counters``, the top's own
logic) to 368.8 ps (``u_list`` of ``u_slice_1``) at FF.

The slice's models (``make handoff``) give ``clk`` to ``cand_out_valid`` at
the smallest load (1.44 fF) as 384.4 ps at SS, 277.8 ps at TT and 216.6 ps
at FF, and at 23.04 fF as 416.4, 299.5 and 232.4 ps: about 60 ps later at
SS than release 1.0's models, with the slice's clock insertion.

Record renewed
--------------

After the run, sign-off's placement, slack and routing checks ran again on
this run's top with ``--record`` (``--only placement,slack,routing``, its
own output folder, 3 passed, SIGNOFF PARTIAL as ``--only`` gives) and
wrote the top's cell area (3,215.82 um2), wire length (411,193 um), setup
slack (+39.3 ps) and hold slack (+6.9 ps) to ``runs/signoff.csv``, in
place of release 1.0's 3,249.44 um2, 419,188 um, +18.6 ps and +5.7 ps.
The other figures of the file were not renewed.

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates, as does every power figure on the macros.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
- The scan exit check (``make check-scan-exit``, the slice alone) is not
  part of ``make signoff`` and did not run on this build.
- The cell count is not a step of ``make signoff``; it was run by hand on
  this run's placed databases.
