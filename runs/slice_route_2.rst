Slice, routed to GDS and signed off
===================================

The slice was built from the floorplan to the GDS with ``make slice-final``
(placement and tree at 8 threads, routing at 8), then judged with
``signoff run signoff/rqa_slice.toml --record``. The RTL is that of
``slice_place_3``.

Pins along their tracks
-----------------------

The slice's signal pins were drawn 0.024 um wide and 0.24 um tall on M4,
whose tracks run east to west. A wire that ended on one made a shape across
the track, which breaks the width table of M4, and detailed routing stalled at
about 930 such markers (``slice_route_1``). The pins are now drawn 0.24 um
along the track and one wire wide. Detailed routing then converged::

   [INFO DRT-0199]   Number of violations = 10736.
   [INFO DRT-0199]   Number of violations = 2296.
   [INFO DRT-0199]   Number of violations = 1658.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:22:05, elapsed time = 00:36:46

Filler placement then stopped with ``DPL-0050`` (no filler for the LVT
implant), since only RVT fillers were named. Fillers of all three threshold
voltages are named now, and the database is written straight after detailed
routing so that a later failure does not lose the route.

Global routing needed 17 detour buffers around the configuration column in
one round, one of them on the clock net ``clknet_5_20_0_clk_regs``. Setup at
global route was -1.28 ps (TNS -2.53 ps) and hold +8.08 ps.

Sign-off before and after the ECO
---------------------------------

The first sign-off run of the routed slice failed three checks and passed
the rest, DRC and LVS among them::

   fail output_setup/func/SS: -0.011996 ns (at least 0), u_chain.out_q[21]$_DFFE_PP_/QN to cand_out_data[21]; 2 of 99 endpoints miss
   fail slew/func/SS: 25 pins over; worst _36747_/A 0.366 ns (at most 0.32)
   fail slew/func/TT: 62.22 ps (at most 60), u_list.entry_q[600]$_DFF_P_/CLK; 1 of 3145 pins over

The flow's own final timing had read +15.4 ps on the same port, because it
read the SDC before the SPEF. The port budgets take a register near the mean
clock arrival as their reference, and on unloaded clock wires that was a
register 27 ps later than the one that sign-off picks. The final timing
stage now reads the SPEF first.

The new ECO stage (``make slice-eco``, ``flow/rqa_slice/eco.tcl``) extracts
the routed slice, reads the SDC after the SPEF, and swaps cells to SLVT:
the leaf clock buffer of a register whose clock edge is over 55 ps at SS,
the driver of any pin over 300 ps, and every cell on a setup path within
15 ps. A flavour swap keeps the footprint and the pins, so no wire changes.
It started from the readings that sign-off gave::

   ECO on the routed slice: setup WNS -12.3 ps TNS -14.2 ps, hold WNS -1.8 ps TNS -1.8 ps, slew violations 25
   [INFO FLW-0311] 1 clock buffers with a slow edge at a register take the SLVT flavour.
   [INFO FLW-0312] 9 drivers of slow edges take the SLVT flavour.
   [INFO FLW-0313] Setup round 0: 93 cells on paths within 15 ps take the SLVT flavour.
   ECO after the swaps: setup WNS 15.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -1.8 ps, slew violations 0

The hold figure is in the flow's mode, with the scan enable free. The first
ECO build wrote the database from the session that had extracted, and that
database had lost four M2 patch wires, which sign-off's LVS reported as
missing from the GDS. The swaps are now written to a list and applied to
the routed database in a session of its own (``eco_apply.tcl``), and LVS
passes.

A routing ECO was tried first (repair with buffers, then incremental
routing). Incremental global routing has nothing to build on in a database
read from disk, the resizer crashed in the router's callback, and a full
global route before detailed routing gave 376,521 markers halfway through
the first pass. It was stopped.

==============================  ================  ================
sign-off item                   before the ECO    after the ECO
==============================  ================  ================
output setup, SS                -12.0 ps, 2 ports met
Liberty slew, SS                25 pins, 366 ps   met
clock slew, TT                  62.2 ps           60.46 ps (limit 60)
LVS                             passed            passed
DRC                             passed            passed
verdict                         FAIL              OPEN, one item
==============================  ================  ================

Flat timing of the slice after the ECO, from ``make slice-final``: setup
+15.1 ps at SS and +144.7 ps at FF, hold +19.2 ps at SS and +0.4 ps at FF.

What is still open
------------------

One register's clock pin, ``u_list.entry_q[600]``, sits at the far end of
a long leaf wire and has a 60.46 ps edge at TT against 60. The SLVT leaf
buffer took only 1.8 ps off. A buffer beside the register needs a routing
ECO, which did not run clean, so the item is on the pending list. With
it there, the second run after the ECO ended::

   SIGNOFF OPEN rqa_slice (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Among the 26 are DRC, LVS, the grid, IR drop (0.52% on VDD and 0.39% on
VSS against 1%), power (36.9 mW on the workload), gate-level simulation of
the synthesised and final netlists, equivalence, RTL against the netlist,
mutants (90% and 70%) and coverage.

The clock detour buffer makes the 90 or so registers behind
``clknet_5_20_0_clk_regs`` about 125 ps late (``detour_94579``, a
``BUFx4`` with a 96.6 ps output edge driving nine leaf buffers). The slice
meets timing with it, but its registers then span 181.6 to 340.0 ps at SS
(derated), and the clock tree in the slice's timing view spans 164.3 to
295.7 ps against 102.6 to 156.4 ps in the view of the tree's database. This
feeds straight into the skew across both levels. The cure is a clock tree
whose leaf clusters do not straddle the configuration column, which needs
the tree stage and the route again.
