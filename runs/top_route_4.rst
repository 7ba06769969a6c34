Top routed to GDS on the first routed slice
===========================================

The top of ``top_route_3`` was built again with ``make top-final``
(4 threads, detailed routing at 8) on the views of the slice of
``slice_route_2``, after the change below to the H-tree's routing rule.
Commit 60566c4 for the route, 6793aee for the final stage (the renaming of
nets), which changed nothing before it.

The markers that would not go
-----------------------------

Detailed routing now writes a marker report after every pass. A route from
the global route of ``top_route_3``, stopped after its second pass, gave the
places of the Rect Only markers: every one was on an H-tree net
(``htree_row_1`` 30, ``htree_pair_0`` 27, ``htree_split`` 24, and the other
trunk, tap and delay nets), in the via stacks down to the H-tree buffers'
pins::

   violation type: Rect Only
        srcs: net:htree_split
        bbox = (88.3560, 160.4040) - (88.3800, 160.4400) on Layer M4

The H-tree's non-default rule doubled the width on every layer, and wires
of double width on M2 to M5 met the default via enclosures in notched
shapes, which the rectangle-only rule of those layers forbids. The rule now
doubles width and spacing on M6 and M7 only.

The parasitic estimate takes a rule's width from its first routing layer.
With M1 at the default width, the tree stage estimated the trunk 60 ps
slower (slice clk pins at 317 ps against 257 ps at SS, measured on the same
database by changing only the M1 width of the rule). M1 carries no wire of
these nets, so the rule keeps double width there, and the tree stage's
figures came back to those of ``top_route_3`` (balance target 487.3 ps,
skew after the tree 143.3 ps, tap spread 5.5 and 4.9 ps).

Route
-----

Markers after each pass, at 8 threads::

   6654, 1223, 778, 26, 4, 0        (48 minutes in all)

Global route: setup +19.0 ps, hold +7.9 ps after repair, no overflow.

Final database
--------------

The sign-off's netlist reader stopped on the first final netlist: the
H-tree named each net after the buffer that drives it (``htree_pair_0``
drives ``htree_pair_0``), and a Verilog net and instance share one name
space. The final stage now renames such nets (14). The extracted timing of
the final stage then read::

   FINAL SS: setup WNS -11.9 ps TNS -11.9 ps, hold WNS 17.2 ps TNS 0.0 ps
   FINAL FF: setup WNS 145.7 ps TNS 0.0 ps, hold WNS -30.0 ps TNS -4369.6 ps
   FINAL cells 21706, area 3139.9 um2, hold buffers 1002

Before the renaming the same layout read -1.9 ps and -23.1 ps: the
extracted parasitics of the 14 nets had not been taken, so the trunk was
timed faster than it is.

Tap report on the extracted layout (``6_final.tap_SS.txt``)::

   tap            slice          early ps    late ps
   htree_tap_0    u_slice_0         260.9      297.6
   htree_tap_1    u_slice_1         262.3      298.9
   htree_tap_2    u_slice_2         251.8      287.1
   htree_tap_3    u_slice_3         254.3      290.1
   htree_tap_4    u_slice_4         260.5      297.1
   htree_tap_5    u_slice_5         262.1      298.7
   htree_tap_6    u_slice_6         251.6      286.9
   htree_tap_7    u_slice_7         254.2      289.9
   spread at SS: early 10.7 ps, late 12.0 ps, limit 20.0 ps
   spread at FF: early 8.9 ps, late 10.2 ps, limit 20.0 ps

Why hold fails at FF
--------------------

Mean register arrival by branch, tree stage (placement estimate) against
the extracted layout, without derates:

============  ========  =========  ========  =========
branch        SS est.   SS routed  FF est.   FF routed
============  ========  =========  ========  =========
band          477.5     471.2      283.5     280.7
merge         455.0     492.7      284.7     324.8
spine pair 0  464.4     497.6      287.9     323.8
spine pair 1  456.3     486.1      282.6     315.6
============  ========  =========  ========  =========

The band's branch leaves the clk net at the root, while every other branch
and the slices' taps run through the trunk, which routes slower than the
M7 estimate says. The worst hold paths run from the band (``u_hub``) into
the spine banks, whose clock arrives 84 ps later at FF. The band's balance
target now lies 40 ps behind the slices' (commit 6793aee), which the next
build takes up.

Sign-off
--------

``signoff run signoff/rqa_top.toml`` did not complete on this build. Its
first run stopped in the netlist reader (above) and was ended. The second,
after the renaming, was ended after ten checks had reported, once the build
of ``top_route_5`` had started: of those, structure found nine APB inputs
that the design leaves unread by intent, and crossings the scan inputs
crossing into the slices' chains, which the configuration now lists with
their reasons (commit 28b08f0); lock, size, design, equiv, LVS,
placement, power and grid passed. There is no verdict for this build.
