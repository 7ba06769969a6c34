Release 1.1, first release run
==============================

``make signoff NUM_CORES=8`` at commit 20d7a80, started 04:55, in a fresh
clone with an empty build folder, on a machine shared with other runs for
its first hour. The slice built in 71 minutes (``slice_route_12``) and its
sign-off under ``--release`` ended SIGNOFF FAIL on one item of ``record``
alone::

   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 1.7491e+05, recorded as 1.7021e+05 (within 3.4e+03)
   SIGNOFF FAIL rqa_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The recorded wire length was release 1.0's. The power record had been
renewed from ``slice_route_11`` alone, and its other figures were left at
release 1.0's, so the run compared a routed slice with gates, a new tree
branch and 48 more hold buffers against release 1.0's wiring. The lock
check is not applicable in a clone outside the project's folder;
``signoff lock --shared`` on that clone passed. The top of this run
(``top_route_13``) had reached detailed routing when this record was
written and did not finish before the stop.

Stages
------

::

   [INFO FLW-0201] Took 10 macro clock gates off the clock net.
   [INFO FLW-0202] Macro clock trunk fed from clk.
   ECO on the routed slice: setup WNS -20.0 ps TNS -65.6 ps, hold WNS 24.2 ps TNS 0.0 ps, slew violations 0
   ECO after the swaps: setup WNS 15.5 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps, slew violations 0

The tree stage put the macro pins 12 to 19 ps ahead of the registers' mean
at SS and 1 to 9 ps after it at FF. Hold repair at global route again ended
with ``RSZ-0064``, 4.9 ps short of its 30 ps margin on
``g_bank[0].u_bank.forward_q``. Detailed routing went 11238, 2160, 1720, 55,
8, 6, 0 markers.

Results
-------

=================================  ===================  ===================
figure                             ``slice_route_10``   ``slice_route_12``
=================================  ===================  ===================
sign-off setup at SS / hold at FF  +14.9 / +10.4 ps     +15.9 / +13.2 ps
power at TT on the workload        36.81 mW             19.90 mW
macro power (with 6.0 mW added)    29.68 mW             12.75 mW
clock slew at TT                   26.4 ps              47.6 ps
static IR drop                     0.33%                0.37%
wire length                        170,208 um           174,914 um
cell area                          3,620.5 um2          3,662.5 um2
synthesized cells                  24,030               24,284
hold buffers, share of cell area   2,352, 6.66%         2,400, 6.72%
SLVT share                         2.69%                2.42%
mutants, all and control           93.3%, 85%          93.3%, 85%
lines and branches                 100%, 99.4%          100%, 99.5%
=================================  ===================  ===================

Every check but the record passed, the power goal of 25.7 mW among them.
The wire length was then recorded from this layout by sign-off's routing
check alone with ``--record`` (``runs/signoff.csv``), so that the next
release run compares with a layout of the same flow. Cell area and cell
count moved by about 1% and stayed inside the record's 2%. The clock slew
rose with the gated branches and stays under the 60 ps allowed.

Of the own checks, the scan shift check passed on this slice's final
database (four chains, 1,043 shift cycles) and the share check gave 2.42%
SLVT and 6.72% hold buffers. The checks that need the top did not run.
