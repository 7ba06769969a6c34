Top on the signed-off slice, with the ECO stage (unfinished)
============================================================

``make top-final TOP_CORES=4`` from synthesis, started at commit e439ea7
on the views of ``slice_route_5`` (detailed routing on 8 threads). The
stages up to detailed routing hash to the same inputs at every later
commit of this record. The ECO stage has not completed yet, so there is no
final database, GDS or sign-off run of this build.

Changes since ``top_route_5``
-----------------------------

- Synthesis with ``-nordff`` (392acca), so that no flop is folded into a
  memory read port and rebuilt without a name.
- The H-tree rule at three times the minimum width on M6 and M7 (83f3db9).
- Repair at global route with 30% of slew and 10% of cap in hand.
- The ECO stage after detailed routing (0be9b03 and later).

Tree and route
--------------

::

   BALANCE band: 1852 flops at 471.4 ps, target 470.5 ps, slices' flops at 430.5 ps, 10 delay buffers
   BALANCE spine_0: 372 flops at 438.2 ps, target 430.5 ps, slices' flops at 430.5 ps, 5 delay buffers
   spread at SS: early 3.3 ps, late 3.7 ps, limit 20.0 ps
   SLACK after repair at global route: SS setup WNS 32.3 ps TNS 0.0 ps, FF hold WNS 8.1 ps TNS 0.0 ps

Global routing with no overflow (M6 at 1.0% and M7 at 3.3% of their
resources); detailed routing 7263, 1107, 784, 31, 0 markers in 47 minutes.

Extracted routed top
--------------------

The ECO's first session reads the routed database with its extraction::

   ECO on the routed top: SS setup WNS -83.8 ps, TT hold WNS -35.6 ps, FF hold WNS -53.5 ps TNS -8550.1 ps, slew violations 2

The setup miss is a scan link. Chain 7 takes its share of the top's flops
by distance from slice 7, and the last of them lie in the north band, so
the link from ``scan_lockup_7_1`` in the south spine to
``u_extractor.entry_data_q[1][49]/SI`` runs about 450 um through four
BUFx16f. The lockup latch launches on the falling edge, which leaves half
a period; the last wire alone reads 160.9 ps of slew. The link of chain 3
(``scan_lockup_3_1``) misses by 30.1 ps. On ``top_route_5`` the same link
was the worst path at +12.7 ps. Sign-off times SI pins in ``func`` mode as
well, since the cell's checks do not depend on SE.

ECO attempts
------------

1. At 2a4c2a4 (slew and hold only): stopped by hand once the setup miss
   was read, since that stage did not repair setup.
2. At ad86919 (setup repair added, 20 ps margin)::

      [INFO RSZ-0094] Found 2 endpoints with setup violations.
      [INFO RSZ-0032] Inserted 659 hold buffers.
      ECO after repair, changed nets estimated: SS setup WNS 20.9 ps, TT hold WNS 14.8 ps, FF hold WNS 6.2 ps TNS 0.0 ps, slew violations 0
      ECO 695 new, resized or moved cells, 1112 nets to route again
      [ERROR DRT-1231] Pin g_spine\[1\].u_spine.pair0_lane_bytes_q\[35\]$_DFF_P_/SE does not have access point

   Detailed routing stopped nine minutes in, on a pin of a net that the
   ECO had not touched.
3. At eea2d3b, which frees the nets that DRT-1231 names and routes again:
   the repair came out as in attempt 2, and detailed routing stopped on
   the same pin about ten minutes in. The script then failed to find the
   instance, since it had taken the backslashes out of the pin's name, and
   the database keeps the bus brackets escaped as the log prints them.
   The next commit looks the name up as printed (checked by hand on the
   routed database: the escaped name finds the flop, the plain one does
   not). Whether freeing that net's wires lets the router find an access
   point has not been seen.

What is open
------------

The build has no final database, so the tap report on the extracted
layout, the own checks on routed views and the sign-off run of this top
are still to be run. The scan links that cross the die from the south
spine into the band are a weakness of the stitching: a chain's share of
flops is taken by distance to its slice until every chain is full, so
the southern chains end with the band's leftover flops. A lockup latch is
also inserted at every branch change, even where the next branch is
clocked earlier and a plain link would hold.
