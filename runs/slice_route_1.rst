Slice, first clock tree and route
=================================

The placed slice of ``slice_place_2`` was taken through the new clock tree
and route stages (``make slice-cts`` and ``make slice-route``, 6 threads).
Timing here is from the flow's own sessions with both corners loaded and
estimated parasitics, so it is not sign-off timing.

Clock tree
----------

The tree builder first put the 18 clock gates and the macros on a tree of
their own and balanced it against the register tree with a delay buffer
(``delaybuf_0_clk``). The macro clock pins were then hung straight on the
register net one level above the leaves nearest them. That loaded a net with
50 fF of bank clock pins and clocked bank 3 at 383 ps, against about 230 ps
at the registers::

   clkbuf_5_21_0_clk_regs/Y (BUFx12_ASAP7_75t_L)   12  120.7 fF  slew 120.4
   clkbuf_leaf_44_clk_regs/A                              slew 336.6  +91.7

The stage now takes the macro clock pins off before the tree is built and
hangs them afterwards on a branch of their own: one trunk buffer at the
middle of the macro clock pins, fed from the register tree four levels above
the leaves, and one ``BUFx12`` beside each macro. The macros are then
clocked ahead of the registers, as the specification's Clocking section asks.
``repair_design`` was added after the tree, for a slew of 413 ps on the test
enable of the clock gates that the stage's reports showed after the tree.

==================================  ==================  ==================
figure (placement parasitics)       macros on the tree  own macro branch
==================================  ==================  ==================
bank 3 clock arrival, SS            383 ps              214.1 ps
setup WNS after repair              -4.5 ps             +5.0 ps
hold WNS after repair (margin 8)    -11.9 ps            +7.0 ps
hold buffer area                    2.4%                1.2%
==================================  ==================  ==================

With the macro branch, the registers arrive between 225.9 and 243.5 ps at
SS (mean 234.9 ps) and the macros between 198.7 and 214.1 ps.
At FF the registers arrive between 126.9 and 139.4 ps and the macros
between 113.0 and 122.8 ps.

Global route
------------

The first global route ended with overflow that 50 further iterations did not
remove, so the stage stopped before detailed routing::

   M2              198815         81359           40.92%             1 /  0 / 135
   M4              207094         31387           15.16%             1 /  0 / 76
   Total           876828        283637           32.35%             2 /  0 / 211
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is 17 nets that run straight across the configuration macros,
15 tiles each, at capacity 0. The macros block M1 to M4, so nothing crosses
them horizontally, and 192 nets have every pin within the column's height.
The 1.08 um gap between the two macros cannot carry all of them. Trials
that only changed the router did not help: 150 iterations gave 256, an
adjustment of 0.15 (0.4 on M2) gave 360, and the CUGR router gave 1,625.

The stage now gives each such net a buffer in the open rows above or below
the macro column and routes again, up to three rounds. On the committed
floorplan 13 buffers cleared the overflow. The setup slack at global route
then read -288.3 ps, on a path that ran through two of the new buffers, and
repair brought it to +0.44 ps. Hold repair added 20 buffers (+8.25 ps).

Detailed route
--------------

Detailed routing stopped in its first pass, in seven workers along the pin
edge of the second configuration macro::

   [WARNING DRT-0418] Term u_cfg.g_macro\[1\].u_ram.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_cfg.g_macro\[1\].u_ram.read_data\[6\]
     in worker of routeBox ( 31920 71820 ) ( 35910 75810 ).

The macros are stacked with a gap of 1.08 um, which is 22.5 pitches of M4,
so every second macro (banks 1 and 3 and the second configuration macro)
has its M4 pins half a track off the grid: 495 terms in all. A trial build
with a gap of 1.104 um (23 pitches), from a scratch copy of the floorplan
script outside the repository, had no term off the grid. The floorplan is
outside this stage, so the committed build stops here.

The trial went through the same clock tree and route scripts. Its global
route needed 19 detour buffers in one round, one of them on a leaf clock net
(``clknet_5_20__leaf_clk_regs``), and setup repair at global route left
-4.23 ps (TNS -11.28 ps) on five endpoints, the worst at ``cand_out_data[34]``.
Its detailed route ran past the macro pins and was still converging when
this record was written::

   [INFO DRT-0199]   Number of violations = 11703.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3148.

==============================  ===================  ===================
figure                          committed floorplan  gap of 1.104 um
==============================  ===================  ===================
macro terms off the M4 grid     495                  0
global route overflow, first    211                  287
detour buffers                  13                   19
overflow after the detours      0                    0
setup WNS at global route       +0.44 ps             -4.23 ps
hold WNS at global route        +8.25 ps             +8.01 ps
hold buffer area after the tree 1.16%                1.10%
detailed route                  stopped, DRT-0255    3,148 markers after
                                                     the second pass
==============================  ===================  ===================

Not run: the final stage, extraction, the GDS, the final timing at SS and
FF, the views from a routed database and sign-off, since neither build has a
finished detailed route. The final and GDS steps were run once on the tree's
database only, to try the scripts (write_db, write_def, write_verilog and
the platform's GDS merge with ``GDS_ALLOW_EMPTY``). Timing above is the
flow's own, with both corners in one session and estimated parasitics.

Detailed route after the gap fix
--------------------------------

The placement of ``slice_place_3`` (commit 5189aa0) was taken through the
tree and route stages again with ``make slice-route`` (6 threads). Global
routing ended with no overflow after the detour buffers. Detailed routing
no longer stopped on the macros, and its markers fell from 11,703 after the
first pass to 3,148 after the second and to about 930 later, where they
stayed (933 to 946 in the sixteenth to nineteenth passes). The run was
stopped in its nineteenth pass. The last report read::

   Viol/Layer          M4
   Rect Only          930
   Short                3

Every remaining marker is on M4, where the slice's signal pins lie. The pins
are drawn 0.024 um wide and 0.24 um tall (``place_pin -pin_size`` in
``flow/lib/floorplan.tcl``) on a layer whose tracks run horizontally, so a
wire that ends on one makes a shape that M4 forbids. The top's first
detailed-route pass shows the same marker on the same pins (``top_route_2``).
Pins drawn along the track are the next change. No routed database, GDS or
SPEF came out of this run.
