Slice with a 22 ps hold margin at global route
==============================================

``make slice-final`` at commit 2148ab3 (route on 8 threads, other stages
on 4), restarting at the route stage from the tree database of
``slice_route_3`` (the stages before it hash to the same inputs). Its
sign-off ran with no slice row in the pending list. The top of
``top_route_6`` stands on this slice.

Changes
-------

- Hold repair at global route works to 22 ps instead of 15. At 15 ps,
  ``slice_route_4`` missed by 1.0 ps at FF on ``scan_in[3]``, where the
  extracted wire from the input buffer read 16 ps slower than the
  global-route estimate. The other 6 ps are the margin by which flat
  timing reads a block's hold worse than the block alone.
- The ECO's hold guard undoes an SLVT swap on any hold path under 6 ps
  instead of 2, for the same reason.

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_4``    ``slice_route_5``
===================================  ===================  ===================
hold repair at global route          2 buffers            321 buffers
detailed-route markers by pass       11114 ... 6, 0       10894, 2179, 1618, 67, 9, 9, 0
ECO swaps to SLVT                    158                  132, none undone
final setup at SS, hold at FF        +14.4 / -1.0 ps      +17.4 / +8.1 ps
utilization, final                   56.2%                56.5%
SLVT share, hold-buffer share        1.24%, 1.53%         1.12%, 2.47%
===================================  ===================  ===================

Own checks on the final database: the floorplan check passes every item
(56.5% of the core), scan shift through the four chains passes, and the
shares pass (274 of 24,557 cells SLVT; 830 hold buffers, 84.68 of
3,433.87 um2).

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 4 --record``, with the slice's
row taken out of the pending list::

   SIGNOFF PASS rqa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +17.4 ps at SS, hold +8.1 ps at FF (``u_list.entry_q[415]`` into
``u_list.entry_q[491]``), the same in both modes; IR drop 0.40%; power
36.82 mW, of which 29.68 mW are the macros' Liberty power. The figures are
in ``runs/signoff.csv``.
