Release 1.1, second release run (slice)
=======================================

``make signoff NUM_CORES=8`` at commit 6143078, started 11:27, in a fresh
clone with an empty build folder, on a machine shared with a trial of the
top's ECO stage and a CI run for its first hour. The flow, constraints and
RTL of the slice at 6143078 are those of 20d7a80, and the slice came out
the same: ``6_final.odb`` has the same checksum as ``slice_route_12``'s
(the GDS differs only in its header). The slice built in 81 minutes and its
sign-off under ``--release`` passed, the record included::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=24284 die_area_um2=9780.3 core_area_um2=9442.6 cell_area_um2=3662.5 wire_length_um=1.7491e+05 power_mw=19.9 period_ns=1.1765 setup_slack_ns=0.015923 hold_slack_ns=0.01323 timed_endpoints=13366 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rqa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder;
``signoff lock --shared`` on the clone gave LOCK PASS.

=================================  ===================
figure                             ``slice_route_13``
=================================  ===================
power at TT on the workload        19.90 mW (goal 25.7)
sign-off setup at SS / hold at FF  +15.9 / +13.2 ps
static IR drop                     0.37% VDD, 0.30% VSS
mutants, all and control           93.3% (28 of 30), 85% (17 of 20)
lines and branches                 100%, 99.5%
=================================  ===================

The slice of release 1.1 is signed off on this run. The top of the same
run (``top_route_14``) was in its detailed route when this record was
written, about 2 h 30 min into the command, and the session's stop ends
it before its sign-off. The top's ECO route at 6143078 passed sign-off's
routing check on ``top_route_13``'s routed database (``runs/top_eco_2.rst``).
