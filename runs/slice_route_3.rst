Slice with a wider gap in the configuration column
==================================================

``make slice-final`` at commit 37a1d51 (8 threads), from synthesis. The only
change from ``slice_route_2`` is the gap between the two configuration
macros: 4.32 um in place of 1.10 um.

Why
---

No horizontal layer crosses a configuration macro, so nets between the
logic west of the column and the rest cross at the column's ends or through
the gap between its two macros. With 1.1 um the gap held fewer tracks than
the nets that wanted it, and ``slice_route_2``'s global route gave 17 of
them a detour buffer around an end of the column. One was the clock net
``clknet_5_20_0_clk_regs``: its BUFx4 detour added 63 ps and a 97 ps edge to
the leaf buffers under it, and about 90 registers were clocked up to 125 ps
after the rest (340 ps at SS against 182 ps for the earliest macro). That
range is what set the skew across both levels at 143 ps. A trial with
4.32 um at placement and global route (same settings, 3 threads) had
routed globally with no detour before the change went in.

Results
-------

=====================================  ===================  ===================
figure                                 ``slice_route_2``    ``slice_route_3``
=====================================  ===================  ===================
detour buffers at global route         17 (one clock net)   0
setup at global route, before repair   -250.9 ps            -120.8 ps
after repair at global route           -1.3 / +8.1 ps       -0.2 / +8.1 ps
detailed-route markers by pass         10736 ... 75, 2, 0   11249, 2124, 1688, 55, 4, 4, 0
ECO swaps to SLVT                      103                  247
register clock latency at SS, final    up to 340.0 ps       up to 264.0 ps
slice clock tree in the top's view     164.3 to 295.7 ps    158.6 to 222.5 ps
utilization, placed and final          54.1%, 56.0%         54.1%, 55.9%
SLVT share, hold-buffer share          2.31%, 1.29%         1.74%, 1.23%
=====================================  ===================  ===================

Own checks on the final database: scan shift through the four chains
passes (786, 786, 786 and 787 flops, 1043 shift cycles), the shares pass
and the floorplan check passes.

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 4 --record``: see the README's
targets table for the verdict. Two items miss:

- ``electrical``: 96 pins over the 320 ps slew limit at SS (34 at TT, 28 at
  FF) in both modes, all on one scan-enable branch (``net216``, a BUFx2 on
  47 flops of ``u_flags``), worst 487 ps at
  ``u_flags.g_group[12].reported_q[8]/SE``. Repair at global route had
  passed it on the estimate, and a faster flavour of the driver is not
  enough.
- ``slack``: hold at FF in both modes, -6.2 ps from ``scan_in[3]`` to
  ``g_bank[3].u_bank.result_q[26]/SI`` (a long wire from the input buffer)
  and -0.7 ps on a scan link whose launching flop the ECO had swapped to
  SLVT for setup.

The clock-edge item of ``slice_route_2`` (60.46 ps at TT) does not recur.
Both misses have flow changes committed after this run (route repair with
margins of 30% on slew and 15 ps on hold, and a hold guard on the ECO's
swaps, commits 5444740 and e40d337); the build of ``slice_route_4`` takes
them up.
