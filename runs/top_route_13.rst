top_route_13: the top around the gated slice
============================================

The top of the first release run of 1.1 (``make signoff`` at 20d7a80, see
``runs/slice_route_12.rst``), around ``slice_route_12``. Synthesis, the
slice's views, floorplan, placement, H-tree, global and detailed routing ran
in that command and stopped at its end in the ECO stage. The ECO stage,
final stage and GDS were run again in the same build folder with
``make top-final TOP_CORES=8``. Sign-off then ran its placement, slack and
routing checks alone (``--only placement,routing,slack``), not under the
release bars.

Result
------

::

   PASS  placement    4 of 4 items passed, 146 s
   PASS  slack        36 of 36 items passed, 248 s
   FAIL  routing      4 of 5 items passed, 1149 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: g_spine[0].u_spine.lane_bytes[22] and htree_split at 88.390 454.080 um
   figures: die_area_um2=1.0962e+05 core_area_um2=1.0791e+05 cell_area_um2=3215.8 wire_length_um=4.1119e+05 period_ns=1.1765 setup_slack_ns=0.039318 hold_slack_ns=0.006878

==========================  ====================  ====================
figure                      ``top_route_11``      ``top_route_13``
==========================  ====================  ====================
sign-off setup at SS        +18.6 ps              +39.3 ps
sign-off hold at FF         +5.7 ps               +6.9 ps
cell area                   3,249.4 um2           3,215.8 um2
wire length                 419,188 um            411,190 um
ECO hold buffers            (release 1.0)         79
routing markers             0                     1 (M6 spacing)
==========================  ====================  ====================

Cause of the marker
-------------------

The ECO repaired hold with 79 buffers and routed 248 nets again. The
marked net, ``g_spine[0].u_spine.lane_bytes[22]``, was not one of them: it
ran on M2 to M4 in ``5_route.odb`` and kept its wires through the ECO's
global route. The detailed router moved it while repairing its own markers
and laid it on M6 from x = 87.548 to 91.276 um, 0.064 um below the 0.116 x
0.096 um M6 landing of the H-tree's trunk under a VIA67. The technology
LEF's spacing table asks 0.072 um beside an M6 wire wider than 0.033 um.

Decoding both wires from the database gives exactly that geometry, yet the
router ended its passes with no marker and ``drt::check_drc`` on the
database finds none in a box around the spot, with the H-tree's rule on
its nets or without, and at the database's GCell grid or a coarser one.
The marker appears as soon as the H-tree's nets alone are read back from
DEF with each wide segment also written as a rectangle, which is how
sign-off writes its nets before its own check. We take it that the router
reads a wide segment of a net with a rule by that rule's width only along
the segment, so a landing a few nanometres long counts as narrow.

Fixes tried
-----------

- Double spacing on M6 and M7 for every net that the ECO routes again
  (625cfaa). It could not reach the marked net, which the ECO did not
  route, and on this top's ECO database it raised the first pass's
  markers from 1,598 to 2,517 and slowed that pass to 25 minutes. The run
  was stopped there and the change reverted.
- Reading the H-tree's wires back before the ECO's detailed route
  (6143078, ``flow/rqa_top/eco_route.tcl``). On the ECO database of this
  top the checker then finds the marker (two markers in the box, the M6
  spacing and a min-width marker on an M3 patch of ``_15508_`` that
  sign-off's own read-back does not show), so the router can see and
  repair it. The full ECO stage with it (``runs/top_eco_2.rst``) left sign-off's
  routing check with no marker.

The release record compares the top's figures with ``top_route_11``'s.
This top's wire length lies 1.9% below and its setup slack 20.7 ps above,
both inside the record's bounds (2% and 23.5 ps), but close to them.
