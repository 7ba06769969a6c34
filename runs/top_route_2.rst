Top, scan, clock balance and pin access
=======================================

The top was rebuilt from synthesis with scan: flops swapped after the
floorplan, chains stitched by placement through the slices with a lockup
latch behind each slice, and the ``pclk`` flops on chain 8. The slice views
are still those of the slice after its clock tree (``4_cts``, placement
parasitics). The flow ran twice. The first rebuild kept the clock estimate
and the abstract of ``top_route_1`` and stopped again in pin access. The
second carries the three fixes below and reached detailed routing.

Pin access
----------

The error of ``top_route_1`` named only the first pin because the router
stops at the first pin without an access point. With that pin cleared in a
copy of the abstract, the error moved to the next pin in the LEF, so no pin
of the slice had an access point. There were two causes, and each hid the
other.

- ``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over
  the whole M4 layer, pins included. The abstract step now cuts every signal
  pin out of the obstruction on its own layer with one minimum spacing
  (0.024 um on M4) on every side. Supply pins and the other layers keep the
  whole-layer obstruction. A cut of exactly the pin, with no spacing, still
  left the first pin without access.
- The mirrored column failed on its own, with or without obstructions. Its
  origin stood on the 0.432 um grid, which puts its pins' outer edge at 0 mod
  0.048 um, half an M5 track off the west column's. Moving the east column
  by 12, 36 or -12 nm, or by two sites, made access pass; 24, 54 and -54 nm
  failed, and so did orientations S and MY, while N and FS passed. The
  floorplan now moves the east column to the first site where its east edge
  stands 0.012 um east of an M5 track, the mirror image of the west column,
  whose origin stands 0.012 um west of one. The column moved 0.108 um east,
  and the spine is 30.240 um (was 30.132 um).

These were tried on copies of the global-route database of ``top_route_1``,
written as DEF and read with modified LEFs, with ``pin_access`` alone (about
5 s a try). In the rebuilt top, pin access completes::

    [INFO DRT-0078]   Complete 3055 pins.
    [INFO DRT-0081]   Complete 424 unique inst patterns.

Clock balance
-------------

The local trees were balanced with clock wires estimated as M5, while the
global router puts every clock net that drives no register on M6 and M7. On
the first rebuild's global-route database, the taps arrived at 245.9 ps
(mean, SS, nominal) against 290.7 ps in the M5 estimate and 240.1 ps in an M7
estimate. The tree stage, its tap report and the repair before global
routing now estimate clock wires as M7. The balance then needs one delay
buffer less on the band::

    BALANCE band: 1856 flops at 394.7 ps, slices' flops at 382.5 ps, 7 delay buffers
    BALANCE merge: 338 flops at 383.9 ps, slices' flops at 382.5 ps, 1 delay buffers
    BALANCE spine_0: 372 flops at 382.2 ps, slices' flops at 382.5 ps, 2 delay buffers
    BALANCE spine_1: 348 flops at 376.0 ps, slices' flops at 382.5 ps, 2 delay buffers
    SKEW after the tree (SS, placement parasitics): 65.4 ps, top registers 340.8 to 386.8 ps,
      slice registers 333.3 to 398.7 ps, lockup latches 230.6 to 376.2 ps

The tree stage now prints the spread across both levels (``SKEW``): the
earliest to the latest register clock arrival of ``clk``, where a slice's
registers take its ``clk`` pin arrival plus the clock tree of its view. It
is nominal, as in the flat timing. The same measure was taken at SS on both
global-route databases by a script on copies, once nominal and once with the
top's derates (the slice's tree is taken from its view and not derated):

===============================  ===================  ===================
spread at global route, SS       M5 estimate          M7 estimate
===============================  ===================  ===================
nominal                          83.9 ps              65.7 ps
with derates                     116.9 ps             92.0 ps
top registers, nominal           348.4 to 422.8 ps    347.6 to 398.4 ps
slice registers, nominal         338.9 to 404.8 ps    338.2 to 403.9 ps
===============================  ===================  ===================

The 116.9 ps is the figure of ``top_route_1`` (118 ps) on the rebuilt top
with scan. The lockup latches hang on the taps and arrive at about 236 ps,
so any measure that counts them as registers reads about 170 ps.

Stage stamps
------------

Every top stage hashed the whole setup file, so an edit to the clock or
routing settings reran synthesis. Each stage now hashes only the sections it
reads, as the slice's stages do. The floorplan and placement stamps also take
the scan scripts they source, which they missed before. With the new stamps
in place, ``make top-route`` after a placement found synthesis, abstract,
floorplan and placement up to date.

Repair, global route and detailed route
---------------------------------------

::

    SLACK after the tree: SS setup WNS -48.5 ps TNS -198.8 ps, FF hold WNS -42.2 ps TNS -6537.4 ps
    [INFO RSZ-0032] Inserted 741 hold buffers.
    SLACK after repair at global route: SS setup WNS 34.4 ps TNS 0.0 ps, FF hold WNS 8.0 ps TNS 0.0 ps
    Total          6538991        686343           10.50%             0 /  0 /  0

==================================  ==================  ==================
figure at global route              top_route_1         top_route_2
==================================  ==================  ==================
scan                                none                9 chains
spine                               30.132 um           30.240 um
cells (taps and slices out)         21,632              21,415
SS setup WNS                        +8.3 ps             +34.4 ps
FF hold WNS                         +8.4 ps             +8.0 ps
hold buffers, share of cell area    1,216, 3.05%        781, 1.83%
SLVT share of cells                 19.1%               19.3%
tap spread, SS and FF               5.6 and 4.9 ps      5.7 and 5.0 ps
spread across levels, derated       118 ps              92.0 ps
overflow                            0                   0
pin access                          DRT-0073            complete
==================================  ==================  ==================

Detailed routing ran its first pass in 35 minutes on 3 threads and ended it
with 14,455 violations. It was stopped early in the second pass, so there is
no routed database. Half of the violations are one kind on M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0     30      0     18      0   7498      0    114      0     13      0      3
    eolKeepOut           0   2247      0    353      0    116      0     16      0      0      0      0
    Short                0    437     17    203      4     31      9     20     11     32      2     16

The 7,498 ``Rect Only`` markers on M4 come to about 940 for each slice, or
three for each of its 310 pins, though their places were not listed. M4
takes rectangles only, and the slice's pins are 0.024 um wide and 0.24 um
tall on that horizontal layer, so an M4 wire that ends on one forms an L or
a T, which is the likely cause. The next step is to draw the slice's pins along their
track (0.24 um deep and 0.024 um tall) in the slice's floorplan and to write
the abstract again. The pin cut-outs follow the pin shapes by themselves.

Scan
----

``make check-scan-top`` traced nine chains on the placed top::

    chain scan_in[0]   to scan_out[0]    3498 flops, 2 latches, 0 inverters on links, expect 3498 cycles, true
    chain scan_in[7]   to scan_out[7]    3494 flops, 2 latches, 0 inverters on links, expect 3494 cycles, true
    chain scan_in[8]   to scan_out[8]      81 flops, 0 latches, 0 inverters on links, expect 81 cycles, inverted
    2901 scan flops on 9 chains, 32 child chains

The shift simulation (Icarus, one thread, about 35 minutes) passed every
chain::

    pass chain 0: 3498 cycles, true
    pass chain 7: 3494 cycles, true
    pass chain 8: 81 cycles, inverted
    9 chains, 3754 shift cycles
    scan shift: pass

Not run or not checked
----------------------

- Detailed routing was stopped in its second pass, so filler, extraction,
  final timing, GDS and sign-off were not run. The ``Short`` and spacing
  markers of the first pass were not looked into apart from M4.
- The shift mode was not timed in the flow.
- The balance still rests on an M7 estimate and not on the global routes
  themselves. The figures at global route were taken by a script outside
  the flow, at SS only.
- The spread is within 100 ps, but the top's own registers span 50.8 ps
  nominal and 88.1 ps with derates, so the local trees leave little room.
- The flat timing script counts every register clock pin of ``clk``, so it
  will also count the lockup latches.
- The slice was placed and its tree built again while this run went on.
  The top ran on the views of the earlier one, so
  the next top build starts again from the abstract. The abstract step was
  tried on the new database alone, and cut the pins out in the same way.
- All slice figures rest on the view of the slice after its clock tree with
  placement parasitics and on the typical-only SRAM views, so every slack
  and clock figure against the slices is an estimate.

.. image:: images/top_route_2.png
   :width: 200
