Top scan chains stitched by region
==================================

``make top-place`` and ``make top-htree`` with ``TOP_CORES=4``, from the
synthesis and slice views of ``top_route_6`` (``slice_route_5``), with the new
stitching in ``flow/rqa_top/scan.tcl``. The top was not routed. Every figure
below comes from the tree stage's database with placement parasitics.

Cause
-----

On the extracted routed top of ``top_route_6``, setup missed by 83.8 ps at SS
on the link from ``scan_lockup_7_1`` in the south spine to
``u_extractor.entry_data_q[1][49]/SI`` in the band. The old stitching took
each chain's share of the top's flops by distance from its slice's ``clk`` pin
until every chain was full, so the southern chains got what was left in the
band. It placed a lockup latch at every change of clock branch. A latch
launches on the falling edge, so a 500 um link had half a period.

Fix
---

We now sweep the top's ``clk`` flops along each chain's own path, which goes
up its side of the spine and then west along the band to the scan ports. The
sweep runs in strips of 30 rows. Each strip is cut across the path among the
chains that have joined by then, in proportion to what each still needs. A
chain takes the spine banks it passes and then its own lane of the north
spine and the band.

Inside a chain, the flops on branches balanced to the slices (spine banks and
merge) come first and the band's flops come last. A latch stays after every
slice. One more goes where a chain passes into the band, whose target is
40 ps behind, because that is where the capturing clock can arrive later.
Links from spine bank to spine bank and from bank to merge have no latch. The
merge's latch is named ``scan_lockup_merge_N``, and the H-tree script hangs
it on the merge branch.

::

   [INFO FLW-0112] Scan chain 3 holds the four chains of u_slice_3, 352 own flops (253 on the branches balanced to the slices, 99 in the band) and 2 lockup latches, longest link 277.2 um into g_spine\[0\].u_spine.pair0_rsp_rdata_q\[24\]$_DFF_P_.
   [INFO FLW-0112] Scan chain 4 holds the four chains of u_slice_4, 352 own flops (0 on the branches balanced to the slices, 352 in the band) and 1 lockup latches, longest link 70.3 um into scan_lockup_slice_4.
   HTREE sinks: band 1852, merge 344, spine 370 and 344
   TAP SPREAD PASS at SS: 3.7 ps

Results
-------

Both databases were timed the same way. Each was read with one corner's
cell and slice views, with the mode's SDC, propagated clocks and placement
parasitics. The table gives the worst slack over every ``SI`` pin of the top.
The old stitching is the tree stage of ``top_route_6``.

=====================================  ======================  ======================
figure                                 before                  after
=====================================  ======================  ======================
top flops in chains 0 to 7             347 to 353              352 to 353
flops in chains 0 to 7, with slices    3,492 to 3,498          3,497 to 3,498
lockup latches                         17                      14
longest link                           503.8 um, latched       286.8 um, full period
longest link after a latch             503.8 um                219.8 um
SI setup, func, SS                     +11.1 ps                +317.9 ps
SI setup, func, FF                     +182.4 ps               +415.5 ps
SI setup, shift, SS                    +4,422.8 ps             +4,729.7 ps
SI setup, shift, FF                    +4,594.1 ps             +4,827.3 ps
SI hold, SS (both modes)               -9.0 ps, 1 pin          -2.4 ps, 1 pin
SI hold, FF (both modes)               -21.1 ps, 2 pins        -17.2 ps, 9 pins
worst setup after placement            +62.0 ps                +147.7 ps
=====================================  ======================  ======================

The longest link now runs from the east row pair 1 bank to the row pair 0
bank (``g_spine[1].u_spine.pair1_cfg_wdata_q[4]`` to
``pair0_credit_q[6]``). There is no top flop between the two banks. Both ends
are balanced to the slices, so the link has the full period. The setup limit
is now the link out of ``scan_lockup_merge_5``, which is 106 um back into the
band.

The SI pins that miss hold before the route stage's repair all lie inside
the band's own tree. Their links join neighbouring ``u_extractor.window_skip_q``
flops whose clock arrivals differ by up to 81 ps at SS. None of them is at a
change of branch. The new lanes make more of these links short, so 9 pins
miss at FF where 2 missed before, but the worst miss is smaller. The route
stage repairs hold. Whether it closes these pins with the new chains has not
been checked.

Scan shift check
----------------

``make check-scan-top CHECK_TOP_ODB=build/rqa_top/4_htree.odb
CHECK_SLICE_ODB=build/rqa_slice/6_final.odb`` passes on every chain (about
35 minutes of simulation)::

   pass chain 0: 3498 cycles, true
   pass chain 7: 3497 cycles, inverted
   pass chain 8: 81 cycles, inverted
   9 chains, 3754 shift cycles
   scan shift: pass

``checks.mk`` has no bad-input target for the top, because ``check-scan-bad``
runs on the slice. The same case was therefore run by hand on the top with
``CASE=tests/cases/scan_link_inverted.tcl scripts/scan_shift_check.sh rqa_top``
on the same databases. The case puts an inverter on a link of chain 5, and the
check fails on that chain alone::

   FAIL chain 5: 257 of 257 samples differ from 3497 cycles, inverted
   scan shift: FAIL

The check could not read the tree stage's database at first. The H-tree
names each net after its driver, and the netlist reader stopped on
``htree_row_2``. The chain trace now renames such nets the way the final
stage does.

What was not run
----------------

The top was not routed or extracted with the new chains, and no sign-off run
was made. ``runs.csv`` has no row for this run yet.
