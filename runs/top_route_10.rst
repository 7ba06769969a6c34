Top on slice_route_8, with the tree balanced to at least the slices' mean
=========================================================================

``make signoff`` at commit 1eba9ab (``TOP_CORES=8``), the top stages from
the slice's abstract on, on the slice of ``slice_route_8``. Its build folder kept
both synthesized netlists; the release run that replaced it, from an
empty build folder, is ``top_route_11``.

Changes since ``top_route_9``
-----------------------------

- The slice of ``slice_route_8``: chain outputs timed at 30 fF, hold
  margin of 30 ps at global route.
- The tree stage brings each local tree to at least the slices' mean flop
  arrival, instead of the nearest delay stage::

     BALANCE band: 1870 flops at 508.3 ps, slices' flops at 492.2 ps, 12 delay buffers
     BALANCE merge: 345 flops at 509.0 ps, slices' flops at 492.2 ps, 5 delay buffers
     BALANCE spine_0: 370 flops at 502.8 ps, slices' flops at 492.2 ps, 6 delay buffers
     BALANCE spine_1: 344 flops at 494.8 ps, slices' flops at 492.2 ps, 6 delay buffers

Tree, route and ECO
-------------------

::

   SLACK after repair at global route: SS setup WNS 46.2 ps TNS 0.0 ps, FF hold WNS 4.2 ps TNS 0.0 ps
   ECO on the routed top: SS setup WNS 10.7 ps, TT hold WNS 12.8 ps, FF hold WNS -16.6 ps TNS -206.3 ps, slew violations 0
   ECO clock edges: eco_clock_clone_0 (BUFx12f_ASAP7_75t_SL) takes 5 registers from clkbuf_8_149__f_clk_band
   ECO after repair, changed nets estimated: SS setup WNS 84.8 ps, TT hold WNS 13.7 ps, FF hold WNS 6.1 ps TNS 0.0 ps, slew violations 0
   FINAL SS: setup WNS 84.9 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps
   FINAL FF: setup WNS 304.8 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps

Detailed routing went 7065, 1114, 729, 22, 0 markers. Hold from the band
into the spine read -16.6 ps at FF before the ECO (-31.4 ps on
``top_route_9``), since the band's tree now arrives a little after the
spine's.

Results
-------

===================================  ===================  ===================
figure                               ``top_route_9``      ``top_route_10``
===================================  ===================  ===================
setup at SS / hold at FF (final)     +62.2 / +5.4 ps      +84.9 / +5.7 ps
tap spread, SS / FF (extracted)      16.8 / 15.3 ps       13.7 / 12.5 ps
flat setup at SS / hold at FF        +18.0 / +5.4 ps      +23.0 / +5.7 ps
flat skew, SS / FF                   81.1 / 100.2 ps      69.1 / 76.7 ps
flat insertion, SS / FF              546.9 / 374.4 ps     538.9 / 367.1 ps
worst neighbour-link hold, SS / FF   125.3 / 67.7 ps      84.6 / 44.7 ps
``cand_in_data`` late, worst copy    379.1 ps (budget 360) 284.2 ps
SLVT share, hold-buffer share (top)  12.49%, 2.65%        12.59%, 2.51%
own IR, top / both levels (worse)    0.80% / 1.29%        0.75% / 1.18%
===================================  ===================  ===================

The chain data now reaches the receiving slice 95 ps earlier: the slice
sizes its chain output drivers for the 30 fF that the link carries. The
skew at FF fell by 23.5 ps, because the band's earliest register now
arrives after the slices' mean instead of 6.4 ps ahead of it.

Own checks
----------

``make signoff`` ran every own check on the final views of both levels:
reset, scan shift through the four chains of the slice and the nine of the
top, cell shares (slice 2.69% SLVT and 6.66% hold buffers, top 12.59% and
2.51%), flat timing in both modes at SS and FF, flat IR (slice 0.36% and
0.45%, top 0.75% and 0.73%, together 1.11% and 1.18%), the budget report
at SS and FF, the tap report and the hand-off views (15 views). All pass.
The flat excerpt and the tap report are in
``runs/flat_timing_top_route_10.txt``.

.. image:: images/top_route_10.png
   :width: 200
