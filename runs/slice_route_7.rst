Slice with 30 fF on the chain outputs
=====================================

``make signoff`` at commit 039588c, in a build folder of its own that
started from the synthesized netlists of ``slice_route_6`` and
``top_route_8`` (their stage hashes matched). The slice was rebuilt from
the floorplan, because its SDC changed. The run was stopped after the
slice's sign-off had failed, while the top was in placement.

Change
------

The chain outputs (``cand_out_*``, ``cand_in_ready``) are timed with a
30 fF load instead of 5 fF. On ``top_route_8`` a link across the channel
carried 28.4 fF behind a ``BUFx2`` that the slice had sized for 5 fF, and
the data reached the receiver 19 ps after its 360 ps budget
(``top_route_8``).

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_6``    ``slice_route_7``
===================================  ===================  ===================
repair at global route               443 hold buffers     312 hold buffers
hold at global route (estimate)      +17.0 ps             +21.3 ps
detailed-route markers by pass       11075, ... 3, 0      11120, 2440, 1801, 83, 2, 2, 0
ECO setup (extracted)                -3.4 > +15.6 ps      -8.7 > +15.2 ps
ECO hold (extracted)                 +7.2 ps              -1.7 ps
===================================  ===================  ===================

Sign-off failed on one endpoint::

   fail hold/func/FF: -0.001834 ns (at least 0), scan_in[2] to g_bank[2].u_bank.result_q[1]$_DFF_P_/SI; 1 of 6574 endpoints miss

The global-route estimate had given this path +21.3 ps, so extraction read
it 23 ps worse, more than the 16 ps of ``slice_route_4`` on which the
22 ps margin was set. The ECO changes only threshold voltages, and the
cells on the path are already of the slowest flavour, so it could not
repair the miss. The hold margin at global route is now 30 ps, which keeps
the 6 ps for flat timing at this error (``slice_route_8``). Whether the
30 fF load cures the budget miss was not measured on this run.
