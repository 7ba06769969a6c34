Slice on the mended update unit (slice)
=======================================

The first layout of the slice on the RTL with the port mends
(``slice_route_17``, ac956f5, 8 threads) failed sign-off's ``electrical``
and ``clocks`` checks. Global route overflowed by 8 in the gap between the
two configuration macros on M2 and M4, and the route stage gave all 66
nets that crossed the overflowing cells a detour buffer around the
column's ends, three clock nets among them:

::

    [WARNING FLW-0301] Clock net clknet_2_2_0_clk_regs crosses a configuration macro and gets a detour.
    [WARNING FLW-0301] Clock net clknet_4_9_0_clk_regs crosses a configuration macro and gets a detour.
    [WARNING FLW-0301] Clock net clknet_leaf_21_clk_regs crosses a configuration macro and gets a detour.
    [INFO FLW-0302] Global route clean after 1 rounds with 66 detour buffers.

    fail slew/func/SS: 8 pins over; worst _23417_/A 0.3637 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.14216 ns (at most 0.058825), u_init.done_q$_SDFF_PN0_/CLK at 0.3888, mean 0.2466
    fail slew/func/TT: 64.902 ps (at most 60), u_init.count_q[7]$_SDFFE_PN0N_/CLK; 10 of 3254 pins over

The detoured clock nets clocked ``u_init`` and its neighbours late, and
the slowest data net ran 48 um from one ``BUFx2`` across the detour. The
grant folds widen the input buffer's entries (signed bytes, a replace bit
and an 8-bit grant count), and more of their nets cross the column than
before.

Fix
---

The gap between the configuration macros is 6.48 um in place of 4.32
(``flow/rqa_slice/setup.tcl``), which keeps the column 90.5 um tall in a
core of 138.8 um. ``slice_route_18`` is the same RTL at 971b587, built
from an empty build folder at 8 threads. Global route was clean in its
first pass with no detour.

Results
-------

Sign-off on ``slice_route_18`` (``--only
design,size,placement,exceptions,slack,power,routing,goals --record``, at
df4b86c on this build folder) passed every group that it ran and wrote the
slice's eleven figures to ``runs/signoff.csv``. The flow's own figures of
both runs:

==============================  ===================  ===================
figure                          ``slice_route_17``   ``slice_route_18``
==============================  ===================  ===================
detour buffers                  66                   0
setup at SS (flow, extracted)   +15.3 ps             +16.1 ps
hold at FF (flow, extracted)    +8.4 ps              +7.5 ps
cells                           25,780               25,670
cell area (own check)           3,578.3 um2          3,566.1 um2
hold buffers (own check)        672 (1.92%)          538 (1.54%)
SLVT share (own check)          4.31%                3.77%
==============================  ===================  ===================

Sign-off's figures of ``slice_route_18`` against ``slice_route_16``, the
last layout on the RTL before the mends:

==============================  ===================  ===================
figure                          ``slice_route_16``   ``slice_route_18``
==============================  ===================  ===================
cell area                       3,470.5 um2          3,583.4 um2
synthesized cells               24,284               24,701
wire length                     173,468 um           177,841 um
setup, worst (SS)               +15.0 ps             +16.1 ps
hold, worst (FF)                +7.1 ps              +7.5 ps
power at TT on the workload     19.86 mW             20.34 mW
==============================  ===================  ===================

The cell area moved 3.3%, so the slice's own area goal moved from 3,520 to
3,600 um2 (``signoff/rqa_slice.toml``). A full sign-off of this layout
with ``--record`` was started at 971b587 and stopped for time. By then
placement, size, structure, design, grid, lvs, parasitics, electrical,
slack, corners, equiv, crossings, routing, exceptions, constrained, clocks,
sdc, bench and power had passed. Drc, IR, mutants, coverage, gate-level
simulation and the rest did not run on this layout.

.. image:: images/slice_route_18.png
   :width: 200

The routed ``slice_route_18``, with the 6.48 um gap between the two
configuration macros in the middle column.
