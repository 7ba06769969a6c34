Slice placement with the macro gap on the M4 grid
=================================================

Detailed routing of ``slice_route_1`` stopped on the second configuration
macro, and the router warned about every second macro of both columns::

   [WARNING DRT-0418] Term u_cfg.g_macro\[1\].u_ram.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_cfg.g_macro\[1\].u_ram.read_data\[6\]

The macros were stacked with a gap of twice the vertical keep-out, 1.08 um,
which is 22.5 pitches of M4. Every second macro (banks 1 and 3 and the
second configuration macro) then had its M4 pins half a track off the grid,
495 terms in all. The floorplan now rounds the gap up to whole M4 pitches,
1.104 um, so every macro pin is on a track. The outline, the columns and the
keep-outs are unchanged.

``make slice-place`` was run with 8 threads. A copy of the floorplan with
the same gap, placed with 6 threads, gave a byte-identical database. The
first global and detailed route of that copy showed no DRT-0418 warning.

==========================  =================  ==========
figure                      ``slice_place_2``  this run
==========================  =================  ==========
macro gap                   1.08 um            1.104 um
macro terms off the grid    495                0
cells                       23,221             23,230
utilization                 54%                54.1%
SS setup WNS (ideal clock)  +0.6 ps            +0.09 ps
TNS                         0                  0
==========================  =================  ==========

The floorplan check passed all twelve items, and the whole design counts
205,699 cells with the top's placement of the same session, 0.1% under
206,000.
