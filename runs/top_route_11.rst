Top of the release run, from an empty build folder
==================================================

``make signoff NUM_CORES=8`` at commit ad34700 (``TOP_CORES=8``), in a
clean clone with an empty build folder, on the slice of
``slice_route_9``. The flow files are those of 1eba9ab. The top build took
55 minutes, its sign-off 41. The run is recorded in
``runs/release_1_0.rst``.

Tree, route and ECO
-------------------

::

   HTREE slice views from 6_final.odb: clock tree 175.9 to 242.6 ps at SS, balanced to 209.2 ps behind the clk pin
   BALANCE band: 1870 flops at 509.1 ps, slices' flops at 492.4 ps, 12 delay buffers
   BALANCE merge: 345 flops at 509.5 ps, slices' flops at 492.4 ps, 5 delay buffers
   BALANCE spine_0: 370 flops at 501.9 ps, slices' flops at 492.4 ps, 6 delay buffers
   BALANCE spine_1: 344 flops at 496.1 ps, slices' flops at 492.4 ps, 6 delay buffers
   SLACK after repair at global route: SS setup WNS 51.5 ps TNS 0.0 ps, FF hold WNS 8.0 ps TNS 0.0 ps
   ECO on the routed top: SS setup WNS 20.3 ps, TT hold WNS 12.4 ps, FF hold WNS -8.8 ps TNS -182.4 ps, slew violations 9
   ECO clock edges, round 0: worst clock-pin slew 35.0 ps at TT, 0 drivers above 52 ps
   ECO after repair, changed nets estimated: SS setup WNS 20.3 ps, TT hold WNS 13.5 ps, FF hold WNS 6.0 ps TNS 0.0 ps, slew violations 0
   ECO 163 new, resized or moved cells, 324 nets to route again
   FINAL SS: setup WNS 18.6 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
   FINAL FF: setup WNS 305.7 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
   FINAL cells 22501, area 3249.4 um2, hold buffers 1271

Detailed routing went 6846, 1378, 890, 12, 2, 2, 0 markers, the ECO's
route 1255, 91, 68, 2, 2, 0. Hold into the spine read -8.8 ps at FF before
the ECO (-16.6 ps on ``top_route_10``); the ECO added 129 hold buffers.
No clock driver needed a copy: the worst clock-pin slew was 35.0 ps at TT
before the ECO.

Results
-------

===================================  ===================  ===================
figure                               ``top_route_10``     ``top_route_11``
===================================  ===================  ===================
setup at SS / hold at FF (final)     +84.9 / +5.7 ps      +18.6 / +5.7 ps
clock-pin slew at TT (sign-off)      46.1 ps              35.0 ps
tap spread, SS / FF (extracted)      13.7 / 12.5 ps       11.5 / 10.2 ps
flat setup at SS / hold at FF        +23.0 / +5.7 ps      +18.6 / +5.7 ps
flat skew, SS / FF                   69.1 / 76.7 ps       67.0 / 78.2 ps
flat insertion, SS / FF              538.9 / 367.1 ps     544.9 / 371.8 ps
worst neighbour-link hold, SS / FF   84.6 / 44.7 ps       87.7 / 48.1 ps
``cand_in_data`` late, worst copy    284.2 ps             291.3 ps (budget 360)
SLVT share, hold-buffer share (top)  12.59%, 2.51%        12.48%, 2.86%
own IR, top / both levels (worse)    0.75% / 1.18%        0.69% / 1.10%
===================================  ===================  ===================

The setup figure at SS is smaller than on ``top_route_10``: the worst path
is now inside the extractor (``chain_position_q[0]`` to
``slot_header_q[30]``, +18.6 ps at sign-off), which the routed top read at
+20.3 ps, at the ECO's setup margin of 20 ps, so the ECO left it alone.
On ``top_route_10`` the routed top read +10.7 ps and the final +84.9 ps
after the ECO. The two tops differ in placement because their slices'
abstracts differ slightly (wire length 24 um apart), so the figures of
single paths move between them; every figure stays inside its limit.

Sign-off
--------

``signoff run signoff/rqa_top.toml -j 8 --record``::

   SIGNOFF PASS rqa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.6 ps at SS, +227.0 ps at TT and +305.7 ps at FF; hold +24.6 ps
at SS, +13.5 ps at TT and +5.7 ps at FF (``u_apb_target.wdata_q[3]`` to a
spine's configuration register); clock-pin slew 35.0 ps at TT; IR drop
1.26% VDD and 1.78% VSS from the bumps; DRC with no judged marker on 224
of 1116 windows; mutants 90% (27 of 30) and 95% (19 of 20), the three
survivors those of ``top_route_10``; lines 99.8% and branches 99.3%.

Own checks
----------

``make signoff`` ran every own check on the final views of both levels:
reset, scan shift through the four chains of the slice and the nine of the
top, cell shares (slice 2.69% SLVT and 6.66% hold buffers, top 12.48% and
2.86%), flat timing in both modes at SS and FF, flat IR (slice 0.36% and
0.45%, top 0.69% and 0.65%, together 1.05% and 1.10%), the budget report
at SS and FF, the tap report and the hand-off views (15 views). All pass.
The flat excerpt and the tap report are in
``runs/flat_timing_top_route_11.txt``.

.. image:: images/top_route_11.png
   :width: 200
