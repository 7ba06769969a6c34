Top on the routed slice's views
===============================

The top was rebuilt from synthesis with ``make top-final`` (4 threads) on
the views of the routed slice of ``slice_route_2``, with the wider M8 and M9
straps and the H-tree's cells joined to the supplies. A build on the views
of the slice's tree database ran ahead of it and was stopped in detailed
routing once it was seen to converge.

Pin access
----------

With the slice's pins drawn along their tracks, the first pin of the slice
(``cand_in_data[0]``) again had no access point at the top::

   [ERROR DRT-0073] No access point for u_slice_0/cand_in_data[0] (rqa_slice).
   [ERROR DRT-0073] No access point for u_slice_4/cand_in_data[0] (rqa_slice).

The abstract cut each pin out of the whole-layer obstruction with the
minimum spacing of M4 (24 nm). The obstruction is wide, and M4's spacing
table asks 72 nm between a wide shape and a wire. The cut now uses the
spacing that the layer gives for a wide shape. ``pin_access`` on the top's
DEF with the new abstract completed with no pin left without access.

Slice views
-----------

The routed slice's timing view has a longer and wider clock tree than the
view of its tree database:

==============================  ==================  ==================
figure, SS                      slice tree views    routed slice views
==============================  ==================  ==================
slice clock tree in the view    102.6 to 156.4 ps   164.3 to 295.7 ps
slices' flops, balance target   382.7 ps            487.3 ps
top registers after the tree    339.2 to 385.2 ps   437.0 to 490.0 ps
slice registers after the tree  333.4 to 399.1 ps   399.1 to 542.4 ps
skew across both levels         65.7 ps             143.3 ps
tap spread, SS and FF           5.5 and 4.9 ps      5.5 and 4.9 ps
==============================  ==================  ==================

The spread comes from inside the slice, where a detour buffer on a clock
net clocks about 90 registers 125 ps late (``slice_route_2``). The top
balances its own registers to the middle of the view's range, so the
spread of the slice's registers appears whole in the figure across both
levels. Insertion to the latest slice register is 542.4 ps, within 595 ps.

Timing and routing
------------------

::

   SLACK after the tree: SS setup WNS -86.2 ps TNS -428.9 ps, FF hold WNS -49.8 ps TNS -11150.4 ps
   SLACK after repair: SS setup WNS 7.3 ps TNS 0.0 ps, FF hold WNS 7.7 ps TNS 0.0 ps
   SLACK at global route: SS setup WNS 20.8 ps TNS 0.0 ps, FF hold WNS 3.1 ps TNS 0.0 ps
   SLACK after repair at global route: SS setup WNS 20.8 ps TNS 0.0 ps, FF hold WNS 8.1 ps TNS 0.0 ps

Global routing ended with no overflow. Detailed routing converged in both
builds::

   build on the tree views:    7478 after the first pass, 1427 after the second, 1165 at 80% of the third
   build on the routed views:  7380, 1448, 1162, 226, 165, 143, 117, 111

The first three passes took 15 to 30 minutes each at 4 to 6 threads, the
later ones about two minutes. After the eighth pass every marker left was
of one kind::

   Viol/Layer          M2     M3     M4     M5
   Rect Only            6      3     15     87

The count fell by a few a pass from there, to 105 after the seventeenth pass
and the same in later ones, and the route had not ended when the session
closed, so the markers' places were not read (the router writes
its report at the end). There is no routed top database, GDS, extraction,
sign-off run, or flat timing and IR drop on routed views from this build.
Most of these markers are on M5, the layer of the top's own pins and of the
slices' supply pins and the top's M5 straps, which is where to look first.
