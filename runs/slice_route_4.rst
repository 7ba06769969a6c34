Slice with repair margins at global route and a hold guard in the ECO
=====================================================================

``make slice-final`` at commit e40d337 (8 threads), restarting at the route
stage from the tree database of ``slice_route_3`` (the stages before it
hash to the same inputs). Its sign-off ran with a pending list of one row,
for the hold miss below. The top has not been built on this slice.

Changes
-------

- Repair at global route works to 70% of the slew limit and 90% of the
  capacitance limit (``repair_design -slew_margin 30 -cap_margin 10``), and
  to a hold margin of 15 ps instead of 8.
- The ECO gives a swapped cell its own flavour back where a hold path
  through it falls under 2 ps. On the routed database of
  ``slice_route_3`` it undid three swaps (hold TNS -10.8 to -10.0 ps,
  setup still +15.4 ps). Here no swap needed undoing.

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_3``    ``slice_route_4``
===================================  ===================  ===================
after repair at global route         -0.2 / +8.1 ps       0.0 / +14.6 ps
detailed-route markers by pass       11249 ... 4, 4, 0    11114, 2198, 1532, 67, 6, 6, 0
ECO: slew pins before swaps          96                   0
ECO swaps to SLVT                    247                  158
final setup at SS, hold at FF        +15.5 / -6.2 ps      +14.4 / -1.0 ps
register clock latency at SS         up to 264.0 ps       up to 267.5 ps
utilization, final                   55.9%                56.2%
SLVT share, hold-buffer share        1.74%, 1.23%         1.24%, 1.53%
===================================  ===================  ===================

The remaining hold miss is the same path as before, ``scan_in[3]`` into
``g_bank[3].u_bank.result_q[26]/SI`` over the long wire from its input
buffer, now -1.0 ps at FF: the 15 ps margin on the global-route estimate
still fell short of the extracted wire. Own checks on the final database:
scan shift through the four chains passes (1043 shift cycles), the shares
pass, and the floorplan check passes.

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 4 --record`` in a checkout at
e40d337 with the one-row pending list: SIGNOFF OPEN, 26 checks pass (DRC,
LVS, grid, IR, power, gatesim, equiv, rtl, electrical, clocks, mutants,
coverage among them), open: slack, hold at FF in both modes, -0.99 ps at
``g_bank[3].u_bank.result_q[26]/SI``, 1 of 6572 endpoints. The figures of
this run are not in ``runs/signoff.csv``, which holds the run of the slice
under the top (``slice_route_3``).
