Top, first clock tree and route
===============================

The top was rebuilt from synthesis with views of the slice after its clock
tree (``4_cts``, placement parasitics), since that was the slice's most
advanced database. The scripted H-tree, the local trees and the repair after
the tree ran as planned. Global routing passed with no overflow. Detailed
routing stopped in pin access, so there is no routed database, GDS or SPEF
from this run, and sign-off was not run.

Clock tree
----------

The H-tree buffers sit on the spine centre (root, middle, one per row pair,
one per row) and end at eight tap buffers beside the slices' ``clk`` pins.
The band, the two spine banks and the merge each get a local tree under their
own branch buffer. A chain of ``BUFx4`` cells ahead of each branch buffer
brings the mean arrival of its flops to the slices' mean flop arrival at SS,
which is the tap arrival plus the slice view's clock tree (102.6 to 156.1 ps,
balanced to the middle, 129.3 ps).

::

    BALANCE band: 1854 flops at 438.1 ps, slices' flops at 435.2 ps, 8 delay buffers
    BALANCE merge: 338 flops at 439.3 ps, slices' flops at 435.2 ps, 1 delay buffers
    BALANCE spine_0: 370 flops at 434.5 ps, slices' flops at 435.2 ps, 2 delay buffers
    BALANCE spine_1: 344 flops at 426.5 ps, slices' flops at 435.2 ps, 2 delay buffers

The balance is done with placement parasitics, where the H-tree is estimated
as M5 wire. Routed on M7, the trunk is about 50 ps faster, so at global route
the top's flops arrive about 30 ps after the slices' flops (mean 414 ps
against about 385 ps), and the latency report gives 118 ps from the earliest
slice flop to the latest top flop with derates. The limit across both levels
is 100 ps, so the balance has to be redone on global-route parasitics in the
next run.

The tap spread is 8.8 ps at SS and 8.4 ps at FF after the tree, and 5.6 ps
and 4.9 ps at global route (limit 20 ps). With tap 2 moved 120 um up the
spine (``make top-tap-bad``) the report fails at 54.3 ps. The excerpt is in
``top_route_1_taps.txt``.

Repair and global route
-----------------------

::

    SLACK after the tree: SS setup WNS -60.5 ps TNS -279.6 ps, FF hold WNS -47.7 ps TNS -15394.3 ps
    [INFO RSZ-0032] Inserted 1211 hold buffers.
    SLACK after repair: SS setup WNS 6.3 ps TNS 0.0 ps, FF hold WNS 8.0 ps TNS 0.0 ps
    SLACK at global route: SS setup WNS -1.9 ps TNS -3.9 ps, FF hold WNS -0.7 ps TNS -0.7 ps
    SLACK after repair at global route: SS setup WNS 8.3 ps TNS 0.0 ps, FF hold WNS 8.4 ps TNS 0.0 ps
    Total          6566719        653252            9.95%             0 /  0 /  0

The worst hold misses after the tree were on the hub's grant registers.
Hold repair used a margin of 8 ps. At global route the hold buffers are
1,216 cells and 3.05% of the top's cell area, and SLVT is 19.1% of the
top's cells (taps and slices out).

=============================  ============  ==============
figure                         placed        global route
=============================  ============  ==============
cells (taps and slices out)    19,649        21,632
SS setup WNS                   +23.2 ps      +8.3 ps
FF hold WNS                    not timed     +8.4 ps
clocks                         ideal         propagated
tap spread, SS                 not built     5.6 ps
overflow                                     0
=============================  ============  ==============

Detailed route
--------------

::

    [ERROR DRT-0073] No access point for u_slice_0/cand_in_data[0] (rqa_slice).
    [ERROR DRT-0073] No access point for u_slice_4/cand_in_data[0] (rqa_slice).

The router's pin access finds no access point on ``cand_in_data[0]``, the
southernmost pin of the slice's spine edge. The two instances it names stand
for all slices of one orientation: with ``u_slice_0`` and ``u_slice_4``
removed from a copy of the database, the same error names ``u_slice_1`` and
``u_slice_5``. The following changes in copies of the global-route database
did not remove it, so the cause lies in the slice's abstract and not in the
top's layout:

- removing the top's supply wires and vias within 2 um of the pin;
- moving every cell within 6 um of the pin, taps included;
- moving slices 0 and 4 down by 2.16 um;
- another global-route grid origin, and no rule on the H-tree nets;
- trimming the slice's M4 obstruction, or else its M5 one, 0.1 um back from
  the pin edge;
- ``-min_access_points 1``, via-in-pin on M4 and M5, and via access on M5.

The pin is 0.024 by 0.24 um on M4 at the outline, like its neighbours,
which all have access. What fails is the first signal pin in the LEF's order,
whichever it is:

- with ``cand_in_data[0]`` moved 0.288 um down in the master, it still fails;
- with its block moved to the end of the LEF, the error moves to
  ``cand_in_data[10]``, the new first pin;
- with the supply pins placed first, ``cand_in_data[0]`` fails again;
- with an abstract written without ``-bloat_occupied_layers``, only the
  mirrored instance ``u_slice_4`` fails.

This looks like a fault in the router's pin access for the first pin of a
block, which the obstructions around the pins bring out. It was not found
further. The abstract is written by the abstract step, so the next attempt
belongs there, for example a LEF whose obstructions stop short of the pin
edge on every layer.

Not run or not checked
----------------------

- Detailed route, filler, extraction, final timing, GDS and the whole
  sign-off run. Only ``signoff run --early`` ran on the global-route
  database, and it passed lock, placement, constrained, exceptions and sdc.
- The slice's GDS does not exist yet, so the top's GDS could not be built
  in any case.
- All slice figures rest on the view of the slice after its clock tree with
  placement parasitics and on the typical-only SRAM views, so the top's
  slack against the slices is an estimate.
- The shift mode was not timed in the flow.

.. image:: images/top_route_1.png
   :width: 200
