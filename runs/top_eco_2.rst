top_eco_2: the ECO stage with the H-tree read back
=================================================

The ECO stage of 6143078 (``flow/rqa_top/eco_route.tcl`` reads the H-tree's
wires back from DEF before its detailed route) was run again on the routed
database of ``top_route_13``, in that run's build folder, followed by the
final stage and GDS (``make top-final TOP_CORES=8``). Only the ECO's route
script differs from ``top_route_13``. Sign-off then ran its placement,
slack and routing checks alone.

::

   ECO 126 new, resized or moved cells, 248 nets to route again
   ECO ROUTE 31 H-tree nets read back with their wide segments drawn
   [INFO DRT-0199]   Number of violations = 1593.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO routed with 0 router markers

   PASS  placement    4 of 4 items passed, 172 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  routing      5 of 5 items passed, 867 s
   figures: die_area_um2=1.0962e+05 core_area_um2=1.0791e+05 cell_area_um2=3215.8 wire_length_um=4.1119e+05 period_ns=1.1765 setup_slack_ns=0.039318 hold_slack_ns=0.006878

==========================  ====================  ====================
figure                      ``top_route_13``      ``top_eco_2``
==========================  ====================  ====================
routing markers (sign-off)  1 (M6 spacing)        0
router passes after the     7, 41 min             7, 48 min
first, detailed route
sign-off setup at SS        +39.3 ps              +39.3 ps
sign-off hold at FF         +6.9 ps               +6.9 ps
cell area                   3,215.8 um2           3,215.8 um2
wire length                 411,190 um            411,190 um
==========================  ====================  ====================

The router's first pass left 1,593 markers against 1,598 on
``top_route_13`` and converged in as many passes. The ECO route took 48
minutes on a machine shared with a slice build and a CI run, against 41.
The other sign-off checks were not run on this database: it is a trial of
the stage, and the release run that follows builds the same stages from an
empty folder.
