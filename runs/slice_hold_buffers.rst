Hold buffers of the slice
=========================

The routed slice of release 1.0 (``slice_route_10``) carries 2,352 hold
buffers, 240.05 of 3,603.21 um2 of cell area (6.66%), against 830 in
``slice_route_5``. We counted them by stage database (instances named
``hold*``), replayed the route stage from ``4_cts.odb`` at four threads,
which gave the same 2,352, and timed the final database as sign-off does
(one corner at a time, its extracted SPEF, both modes). The repair logs'
``RSZ-0032 Inserted N hold buffers`` lines are not the count: the route
stage's line read 187 where the databases differ by 1,975, so earlier run
records that quote that line undercount.

Where they come from
--------------------

=================================  ======  ============  =======  ==========
stage                              margin  estimate      buffers  area (um2)
=================================  ======  ============  =======  ==========
tree (``4_cts.odb``)               8 ps    placement     377      38.48
route, at global route             30 ps   global route  1,975    201.57
ECO                                none    extracted     0        0
=================================  ======  ============  =======  ==========

Each buffer was charged to the endpoint behind it with the least slack at
the route stage's own estimate before its hold repair:

=========================================  ====  =====  ============
class of endpoint                          tree  route  route, FF only
=========================================  ====  =====  ============
register to scan input (SI)                24    1,846  1,827
register to macro input                    9     47     47
ports ``cand_in*``                         68    40     38
ports ``cfg_*``                            61    13     13
ports ``upd_*``                            194   8      8
other ports and outputs                    8     19     15
register to D                              13    2      2
=========================================  ====  =====  ============

The cause is one setting. The scan shift paths (a flop's output straight
to the next flop's SI) sit at a median of 28.6 ps at the FF estimate, and
1,451 of the 3,142 lie between 22 and 30 ps, so the single 30 ps margin,
set for the ``scan_in`` ports, gives half of them an ``HB4xp67`` each. At
22 ps the same netlist has 481 endpoints under the margin, which with the
tree's 377 comes near the 830 of ``slice_route_5``. The tree stage's 377
are real: without them the ``upd`` paths read -57.9 ps at FF, from the
ports' -40 ps minimum input delay and capture registers 18 to 25 ps after
the reference register.

Estimate against extraction
---------------------------

Extracted slack less the global-route estimate on the same final netlist,
at FF, in ps:

======================  =========  ======  =====
class                   endpoints  median  worst
======================  =========  ======  =====
register to SI          3,142      -1.2    -11.3
register to D           2,921      -1.5    -16.4
register to macro       264        -0.8    -15.9
``upd``                 98         -5.5    -11.9
``cand_in``             84         -7.4    -22.1
``scan_in``             4          -15.6   -28.0
======================  =========  ======  =====

On paths between registers the estimate's error cancels between launch and
capture. On port paths it does not: the route stage reads its SDC before
any parasitics, so its reference register sits 7.7 ps after the mean at FF,
where sign-off's sits within 0.6 ps of it. Skew is small on the SI paths
(median 2.4 ps), and a tree that launched and captured them closer would
spare at most 58 of them at a 15 ps margin.

Routing also moves clock arrivals: in one of two replays the branch behind
``clkbuf_5_20__f_clk_regs`` routed with 25.1 fF instead of 17.9 fF, and 80
registers, most of them in ``g_bank[2]`` and ``g_bank[3]``, were clocked 20.6
to 27.3 ps later. That branch feeds ``g_bank[2].u_bank.result_q[1]``, the
``scan_in[2]`` endpoint that set the 30 ps margin, and no margin at global
route covers it.

Fix and what it gave
--------------------

Paths launched by registers repaired to 15 ps and paths from the ports to
30 ps, each class in a repair of its own with the other excluded by a hold
exception that is removed afterwards. On the replayed route stage of
``slice_route_10``, then detailed route, the flow's ECO and extraction:

=================================  ===========  ==========  ==========
figure                             one margin   15 and 30   12 and 30
                                   of 30 ps     ps          ps
=================================  ===========  ==========  ==========
hold buffers, tree and route       377 + 1,975  377 + 132   377 + 85
share of cell area                 6.66%        1.52%       1.38%
ECO setup after swaps              +15.3 ps     +15.2 ps    +15.0 ps
hold at FF, both modes             +10.4 ps     +7.3 ps     -31.6 ps
hold at SS                         +29.3 ps     +21.3 ps    +21.5 ps
detailed-route markers, last pass  0            0           0
=================================  ===========  ==========  ==========

The 12 ps replay failed through the late clock branch above, on the
``scan_in[2]`` port path at its full 30 ps, not through the smaller margin.
A hold repair on the extracted database in the ECO stage would catch that
case, but the ECO today swaps threshold voltages only and routes nothing;
it was not tried.

The split margins are not in release 1.1. Its record (``runs/signoff.csv``)
holds release 1.0's cell area, and 1,800 fewer buffers would take the
slice's cell area about 5% below it, past the 2% that the record check
allows, while a new record needs a layout of its own before the release
run. The change waits for the next release together with a record from a
build that carries it. The slice of release 1.1 keeps the single 30 ps
margin. Flat timing on a slice with the split margins was not run, and the
late-branch case was seen once in three routes.
