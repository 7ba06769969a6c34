Top with the H-tree estimated as it extracts
============================================

The tree stage of ``top_route_6`` balanced the band, the merge and the two
spine banks to the slices on a placement estimate of the trunk that was far
faster than its extraction. We measured where the difference arises, changed
the estimate, and built the top again from the placement of ``top_route_6``
through detailed routing: ``make top-groute TOP_CORES=4`` (placement was run
again by make and came out identical, instance for instance), then the
detailed route stage (``flow/rqa_top/droute.tcl``) by hand at 4 threads in
place of the stage's 8, and the ECO stage's extraction
(``flow/rqa_top/eco_extract.tcl``). The ECO repair, the final stage and
sign-off were not run.

Measurement on top_route_6
--------------------------

Each figure is the nominal rising arrival at SS and FF (derates off), one
corner a session: the tree stage's database under its own estimate
(``set_wire_rc -clock -layer M7``, ``estimate_parasitics -placement``)
against the routed database with its extraction. Differences are extracted
minus estimated, in ps.

=========================================  ===========  ===========  =============  =============
stage                                      est. SS      extr. SS     diff SS        diff FF
=========================================  ===========  ===========  =============  =============
root buffer                                32.7         29.1         -3.6           -1.3
trunk, 312 um of M7 to the middle          30.0         70.3         +40.4          +40.9
middle buffer (input slew 104 / 224 ps)    48.7         53.4         +4.7           +2.0
split, 137 and 157 um of M7                10.7, 12.4   16.7, 20.8   +6.0, +8.5     +6.0, +8.6
row-pair nets, 63 to 84 um of M7           4.2 to 5.2   7.0 to 9.3   +2.9 to +4.1   +2.6 to +3.9
row buffers, M6 row nets, tap buffers      ..           ..           -0.4 to +0.8   -0.2 to +0.9
tap nets on M2 and M3                      0.5          1.0 to 2.6   +0.5 to +2.1   +0.5 to +2.1
local tree of the band                     193.6        188.3        -5.3           -2.3
local trees of merge, spine 0, spine 1     ..           ..           -0.7 to +2.7   +0.1 to +5.1
=========================================  ===========  ===========  =============  =============

Mean arrival at the flops of each branch, and at the slices' clk pins:

==============  ========  ========  ========  ========
branch          est. SS   extr. SS  diff SS   diff FF
==============  ========  ========  ========  ========
band            452.8     446.2     -6.6      -3.1
merge           398.5     449.9     +51.4     +53.4
spine 0         427.8     479.4     +51.6     +55.0
spine 1         414.4     459.3     +45.0     +47.4
slice clk pins  225.5     276.1     +50.6     +52.4
==============  ========  ========  ========  ========

Nearly all of it is in the long M7 wires of the trunk, split and row-pair
nets, and in the middle buffer, which sees the trunk's slow edge. The buffers,
the row and tap nets, the tap nets on the signal layers and the local trees
are within a few ps. The band leaves the clock at the root and shares none
of the difference.

Cause
-----

The extraction reads the trunk at 12.5 ohm/um (3907 ohm for 312 um of M7,
plus 34 ohm in the via stack at each end) and 0.123 fF/um. That is the
platform's resistance of a minimum-width M7 wire, although the wire is drawn
at three times the width: the extraction rules of the kit carry a single
width for each layer, so the rule's width changes neither resistance nor
capacitance in the extracted view, and sign-off extracts with the same rules.
The placement estimate divides a rule's resistance by its width on the first
routing layer, and the rule gave M1 three times the width, so the tree stage
took the trunk at 4.2 ohm/um. Its capacitance came from the platform's M7
figure, 0.147 fF/um, against 0.123 for a clock wire at double spacing. Across
all clock wires of the routed top, M6 and M7 extract at 0.115 to 0.133 fF/um.

The miss grew with the rule: 31 to 41 ps on ``top_route_5`` at double width,
45 to 55 ps here at triple width. The global-route estimate has the same
fault, since it scales each layer's resistance by the rule's width there.

Fix
---

- The H-tree rule keeps three times the width and double spacing on M6 and
  M7, but no longer gives M1 a width, so the placement estimate takes the
  minimum-width resistance as the extraction does. M1 carries no wire of
  these nets, and the routed trunk is unchanged (312.256 um of M7 in both
  builds).
- Clock wires are estimated at 12.5 ohm/um and 0.123 fF/um
  (``clock_wire_resistance`` and ``clock_wire_capacitance`` in the CLOCK
  section of the setup), in the tree stage, the tap report on the tree's
  database, and the placement estimates of the route and ECO stages.
- The band's balance target is the slices' flops, as for every other branch.
  The 40 ps ``htree_band_allowance`` made up for the estimate and is removed.

On the tree database of ``top_route_6``, the new estimate against that run's
extraction reads, per branch at SS and FF: band +2.1 and +1.9 ps, merge +2.8
and +3.1, spine 0 +6.7 and +8.3, spine 1 +1.9 and +2.9, slice clk pins -0.3
and +1.2. The trunk's wire is 5 ps short of its extraction (the estimate has
no via resistance) and the split 2 ps long.

Tree
----

::

   BALANCE band: 1852 flops at 482.5 ps, slices' flops at 476.6 ps, 11 delay buffers
   BALANCE merge: 341 flops at 484.1 ps, slices' flops at 476.6 ps, 4 delay buffers
   BALANCE spine_0: 372 flops at 476.6 ps, slices' flops at 476.6 ps, 5 delay buffers
   BALANCE spine_1: 348 flops at 469.7 ps, slices' flops at 476.6 ps, 5 delay buffers
   HTREE 16 trunk nets, 508 clock cells, 25 delay buffers, slices' flops at 476.6 ps (SS, placement parasitics)
   SKEW after the tree (SS, placement parasitics): 85.5 ps, top registers 429.3 to 480.2 ps, slice registers 415.5 to 501.0 ps, lockup latches 256.5 to 468.0 ps
   spread at SS: early 8.2 ps, late 9.5 ps, limit 20.0 ps
   spread at FF: early 7.2 ps, late 8.2 ps, limit 20.0 ps

The slices' flops now stand at 476.6 ps in the tree stage, against 430.5 ps
in ``top_route_6``, which is the trunk's delay that was missing. The tap
spread on the estimate rose from 3.7 to 9.5 ps, because the estimate now sees
row pair 0 behind row pair 1, as the extraction of ``top_route_6`` did
(11.6 ps, nominal).

Route
-----

::

   SLACK after the tree: SS setup WNS -22.1 ps TNS -22.1 ps, FF hold WNS -39.6 ps TNS -9098.5 ps
   [INFO RSZ-0032] Inserted 956 hold buffers.
   SLACK after repair: SS setup WNS 0.9 ps TNS 0.0 ps, FF hold WNS 8.0 ps TNS 0.0 ps
   SLACK at global route: SS setup WNS 73.5 ps TNS 0.0 ps, FF hold WNS -26.0 ps TNS -28.7 ps
   [INFO RSZ-0032] Inserted 57 hold buffers.
   SLACK after repair at global route: SS setup WNS 73.5 ps TNS 0.0 ps, FF hold WNS 8.0 ps TNS 0.0 ps

Global routing with no overflow (M6 at 1.0% and M7 at 3.6%). Detailed
routing at 4 threads: 7430, 1058, 838, 24, 8, 8, 0 markers in 106 minutes on
a shared machine.

The jump in setup slack at global route is the global-route estimate, which
still takes the trunk at a third of its resistance. Against the extraction
of this build it reads the branches below the trunk 41 to 51 ps early at SS
(45 to 55 ps at FF) and the band 12 ps late (7 ps at FF), so the 57 hold
buffers of that repair went to paths that only the estimate shows.

Extracted routed top
--------------------

Figures of the routed database with its extraction, before any ECO, one
corner a session, with the test controls free as in the ECO stage:

============================  ====================  ====================
figure                        ``top_route_6``       this build
============================  ====================  ====================
setup at SS                   -83.8 ps              -0.4 ps
hold at SS                    -13.9 ps              +24.3 ps
hold at FF                    -53.5 ps, TNS -8550   -10.4 ps, TNS -408
setup at FF                   +86.7 ps              +141.5 ps
hold buffers, route stage     774                   1013
tap spread, SS nominal        11.6 ps               12.3 ps
============================  ====================  ====================

Per branch, the tree stage's estimate against this build's extraction, at SS
and FF: band +5.5 and +4.5 ps, merge +9.3 and +7.9, spine 0 +15.3 and
+15.5, spine 1 +7.6 and +7.8, slice clk pins +5.8 and +6.0. Taken against the
slice clk pins, which set the balance target, the branches are within
-1.5 to +3.5 ps, except spine 0 at +9.5. The common 5 ps is routing-dependent
coupling (the trunk extracts 40.2 fF here against 38.6 fF in
``top_route_6``). Spine 0's extra is one net, ``clknet_0_clk_spine_0``, which
reaches its 16 buffers through 120 vias and 28 um of M2 to M5 in the spine
bank.

The worst hold path at FF runs from ``u_hub.slot_bytes_q[4]`` in the band
into ``g_spine[1].u_spine.pair0_lane_bytes_q[4]`` (-10.4 ps), on the spine 0
branch. The setup miss at SS is the scan link from ``scan_lockup_3_1`` into
``u_extractor.entry_data_q[2][57]`` (-0.4 ps).

What is open
------------

- The global-route estimate still scales the trunk's resistance by the rule's
  width and takes the platform's layer capacitance, so repair at global route
  works on a clock 53 to 63 ps off between the band and the rest. That
  estimate has no setting of its own for clock nets.
- The ECO stage, the final stage, the tap report on the extracted layout and
  sign-off were not run on this build. Detailed routing ran by hand at 4
  threads, so its result is not the stage's own at 8.
- The trunk's 312 um of M7 reach the middle buffer with 232 ps of slew at SS.
  A repeater halfway down would shorten it.
