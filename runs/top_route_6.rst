Top on the signed-off slice, with the ECO stage
===============================================

``make top-final TOP_CORES=4`` from synthesis, started at commit e439ea7
on the views of ``slice_route_5`` (detailed routing on 8 threads). The
stages up to detailed routing hash to the same inputs at every later
commit of this record. The ECO, final and GDS stages completed at commit
b449919 (``make top-final TOP_CORES=8``, ECO routing on 12 threads), and
the sign-off run followed with the configuration of that commit.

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

4. At b449919 the detailed route runs in sessions of its own, from a
   database written after the incremental global route. The first session
   stopped on DRT-1231 at the same pin, 15 minutes in, freed its net
   (``net7682``, one scan-enable branch of 80 pins) and wrote the database;
   the second routed to no marker::

      ECO ROUTE no access point at g_spine\[1\].u_spine.pair0_lane_bytes_q\[35\]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L at 95526 452250), net net7682
      Number of violations = 5641, 574, 362, 104, 50, 2, 2, 0
      ECO routed with 0 router markers

   No ECO cell was placed within 1.5 um of that flop (read from the
   database after global route), so the new cells did not take the pin's
   access. Its net kept the wires of the first route, and freeing them was
   enough; why the router found no access point with those wires in place
   was not found. Attempt 3 had also shown that a second
   ``detailed_route`` in the session that caught the error reports the old
   4,077 markers and routes nothing, and that the stage then passed them on;
   the route session now fails on any marker.

Final database
--------------

::

   FINAL SS: setup WNS 16.9 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
   FINAL FF: setup WNS 123.9 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
   FINAL cells 22536, area 3224.1 um2, hold buffers 1433
   TAP SPREAD PASS at SS: 11.8 ps
   TAP SPREAD PASS at FF: 9.8 ps

Sign-off
--------

``signoff run signoff/rqa_top.toml -j 8 --record`` with no top row in the
pending list: SIGNOFF FAIL, 27 checks pass and 4 fail. Slack (setup
+16.9 ps at SS on the scan link from ``scan_lockup_7_1``, hold +13.9 ps at
TT), electrical, DRC (the 3x H-tree rule removed the M6.W.3 and M7.W.3
shapes), ``rtl`` (3073 of 3103 registers proved), ``levels`` and mutants
(26 of 30, 18 of 20) pass. The failures::

   fail latch: 3 latches not listed under [[allow]] what = "latch": u_merge.scan_lockup_0_1, u_merge.scan_lockup_2_2, u_merge.scan_lockup_4_1
   fail slew/func/TT: 72.33 ps (at most 60), u_extractor.window_skip_q[134]$_DFFE_PP_/CLK; 10 of 3074 pins over
   fail drop/VDD: 5.809 % (at most 2), 40.7 mV at u_slice_0 (38.604, 517.32)
   fail drop/VSS: 6.0703 % (at most 2), 42.5 mV at u_slice_0 (38.438, 517.32)
   fail rules/Metal_Spacing/M6: 2 ... htree_pair_0_net and net8857 at 92.921 454.496 um, htree_split and net9108 at 88.390 453.696 um
   fail rules/Metal_Spacing/M7: 3 ... clknet_3_2_0_clk_band and htree_trunk at 88.832 444.587 um, ...

Each stands in ``signoff/pending`` with its cause as far as it is known.
The figures are in ``runs/signoff.csv``.

Own checks on the final views of this top and ``slice_route_5``: flat
timing passes in both modes at SS and FF (setup +16.9 ps at SS, hold
+0.6 ps at FF, all 16 neighbour links met, worst hold 82.5 ps at FF, skew
80.1 ps at SS and 97.5 ps at FF over 28,064 register clock pins, insertion
515.9 ps at SS), the shares pass (13.37% SLVT, 3.25% hold buffers), and the
IR check with the specification's macro power passes (top 0.79% VDD and
0.94% VSS, with the slice 1.21% and 1.40%). The scan shift check was not
run on this final database.

::

   pass  skew                       80.1 ps over 28064 register clock pins at SS, limit 100
   pass  skew                       97.5 ps over 28064 register clock pins at FF, limit 100
   pass  neighbour-hold             16 links, worst hold 82.5 ps, 0 without a timed path

.. image:: images/top_route_6.png
   :width: 160

What is open
------------

- IR drop at sign-off, 5.8% and 6.1% (see the pending list).
- Clock slew at TT on the band's tree, the five spacing markers and the
  merge latches' names.
- The scan links and the clock estimate are changed in the flow (commits
  75be6f7 and 829f986) but this build predates both.
