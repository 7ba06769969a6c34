Slice tree buffers behind the configuration column (slice)
===========================================================

Flat timing of release 1.1 read 94.5 ps of register clock skew at FF across
both levels, against 100 ps allowed and 85 ps asked of release 1.2. Its
latest registers were the same in all eight slices: about 170 registers a
slice (``g_bank`` result registers, part of ``u_list`` and ``u_issue``),
clocked 20 ps after the rest of the slice at FF and 13 ps after at SS.
They hang below one branch buffer, ``clkbuf_5_5__f_clk_regs``.

Cause
-----

On ``slice_route_15`` (release 1.1's tree) the branch buffer stands at
(33.5, 33.8) um, east of the first configuration macro (x 23.8 to 32.2 um,
y 26.0 to 68.0 um), and its seven leaf buffers stand west of it, at x 11
to 19 um and y 35 to 48 um. The tree builder had placed the buffer over the
macro and legalization moved it out to the macro's nearer edge. No
horizontal layer crosses the configuration column, so the net runs around
the macro's south end. At FF the leaves' inputs arrive 31 ps after the
branch buffer's output, against 10 ps on its sibling
``clkbuf_5_4__f_clk_regs``, whose leaves lie south of the macro:

=============================  ==========  ==========  ==========
buffer                         output      leaf input  leaf output
=============================  ==========  ==========  ==========
``clkbuf_5_4__f_clk_regs``     117.5 ps    127.0 ps    149.0 ps
``clkbuf_5_5__f_clk_regs``     117.4 ps    148.2 ps    177.8 ps
=============================  ==========  ==========  ==========

The tree builder's balance does not see the detour, which only the router
draws. The branch behind ``clkbuf_5_20__f_clk_regs``, which routed 7 fF
heavier in one replay of release 1.0 (``runs/slice_hold_buffers.rst``),
sits the same way across the second configuration macro.

Fix
---

After the tree is built, each branch buffer whose straight line to the
middle of its loads crosses a macro moves to that middle, and the check
repeats from the leaves up until nothing moves. The detour then falls on a
single-load net higher in the tree. Thirteen buffers moved, among them
``clkbuf_5_5__f_clk_regs``, ``clkbuf_5_20__f_clk_regs``, their level-4
parents and five buffers of the flow-flag gates' trees.

The run rebuilt the slice from its tree stage at the commit of
``slice_route_15`` with this change, at 8 threads.

Results
-------

Register clock arrivals inside the slice, from its clock pin, on the final
database with its extracted SPEF (macro clock pins apart):

==========================  ====================  ====================
figure                      ``slice_route_15``    ``slice_route_16``
==========================  ====================  ====================
registers at FF             137.8 to 179.3 ps     138.9 to 157.1 ps
spread at FF                41.4 ps               18.2 ps
registers at SS             237.6 to 286.1 ps     242.1 to 272.9 ps
spread at SS                48.5 ps               30.8 ps
with the macros, FF / SS    69.1 / 85.5 ps        47.8 / 72.8 ps
==========================  ====================  ====================

Sign-off on the final database with ``--record`` (``signoff run
signoff/rqa_slice.toml --record``), which passed every group and wrote the
slice's figures to ``runs/signoff.csv``::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rqa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record now holds this slice's cell area (3,470.5 um2), power, wire
length and slacks in place of release 1.0's and release 1.1's. The cell
area moved by 4.1% because of the hold repair of ``slice_route_15``, which
this run keeps. The lock check is not applicable in a worktree outside the
project's folder.

=================================  ==================  ==================  ==================
figure                             ``slice_route_14``  ``slice_route_15``  ``slice_route_16``
                                   (release 1.1)
=================================  ==================  ==================  ==================
cell area (sign-off)               3,662.5 um2         3,473.3 um2         3,470.5 um2
hold buffers (own check)           2,400 (6.72%)       546 (1.61%)         505 (1.49%)
setup at SS                        +15.9 ps            +15.6 ps            +15.0 ps
hold at FF / TT / SS               +13.2 / +21.6 /     +6.8 / +13.6 /      +7.1 / +14.1 /
                                   +33.2 ps            +22.7 ps            +23.6 ps
clock skew / port skew (sign-off)  45.1 / 32.9 ps      44.9 / 32.6 ps      26.7 / 8.4 ps
clock slew at TT                   47.6 ps             49.2 ps             21.3 ps
power at TT on the workload        19.90 mW            19.87 mW            19.86 mW
leakage at TT, LVT / RVT / SLVT    3.57 / 2.51 /       3.57 / 2.47 /       3.58 / 2.47 /
                                   7.77 uW             7.83 uW             7.77 uW
SLVT share (own check)             2.42%               2.61%               2.52%
wire length                        174,914 um          173,732 um          173,468 um
=================================  ==================  ==================  ==================

The tree stage's hold buffers fell from 368 to 363 and the route stage's
from 178 to 142 (76 launched by registers, 65 from the ports, 1 both). The
ECO found no endpoint under its 6 ps margin. The clock slew fell with the
detour, whose long net had set the slice's worst clock edge.

What was not run
----------------

- Flat timing with a top balanced to this slice was not run. The top of
  ``top_route_16`` is balanced to ``slice_route_15``.
