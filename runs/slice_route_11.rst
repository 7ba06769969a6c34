Slice with gated macro clocks, first layout
===========================================

The first layout of the slice with a clock gate in front of every macro
clock pin, built from the RTL of 9f10ade with the first draft of its macro
branch, whose trunk was fed four tree levels above the register leaves and
so from ``clk_regs``, two root buffers below the clock port. Its placement
script still freed the SLVT copies of the barred cells. It served to judge the gates before routing and to record the
power figures that release 1.1 is compared with. It was not signed off
whole: sign-off ran its ``power`` check alone, with ``--record``.

Tree
----

The tree stage took the ten gates off the clock net, built the register
tree, and hung the gates on a trunk buffer with a ``BUFx8`` beside each
macro pin::

   [INFO FLW-0201] Took 10 macro clock gates off the clock net.
   [INFO FLW-0202] Macro clock trunk fed from clk_regs, 59.2 um away.

The gate adds its own delay to the macro branch: 64.5 ps at SS and 45.0 ps
at FF for ``ICGx1`` into the buffer. Fed two root buffers below the port,
the macro pins came in about 32 ps after the registers' mean at both
corners (configuration macro 0 at 268.5 ps at SS, registers 236.0 ps on
average; 164.5 and 133.1 ps at FF), where release 1.0 clocked them a few
picoseconds ahead. Every gate enable met its setup with at least 182 ps to
spare after the tree (``g_bank[0]`` read gate) and its hold with 105 ps.

Global route
------------

Hold repair at global route met the late macros::

   [INFO RSZ-0046] Found 2250 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -53.661 | -2408.410 | u_cfg.g_macro[0].u_ram.u_macro/wd_in[17]
       final |       3 |       3 |            0 |    +4.4% |  -7.917 |  -7.917 | g_bank[2].u_bank.u_ram.u_macro/wdata_in[6]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It left 7.9 ps against the 30 ps margin on a bank's write data, which setup
keeps from taking more delay. The slice ended with 2,705 hold buffers
(7.58% of cell area) against 2,352 in ``slice_route_10``. Detailed routing
went 11499, 2374, 2146, 97, 4, 4, 0 markers.

The route stage stopped on its last line, after the fillers, because its
script was edited while it ran. Its last three commands (fillers,
placement check, supply connections) were run again by hand from
``5_2_droute.odb``, and the ECO, final and GDS stages by their own
commands. Nothing else differs from the flow's stages.

Results
-------

=================================  ===================  ===================
figure                             ``slice_route_10``   ``slice_route_11``
=================================  ===================  ===================
ECO setup (extracted)              -9.5 > +15.0 ps      -17.4 > +15.2 ps
ECO hold (extracted)               +8.2 ps              +0.9 ps
hold buffers, share of cell area   2,352, 6.66%         2,705, 7.58%
SLVT share                         2.69%                3.21%
wire length                        170,208 um           172,967 um
power at TT, stage report          36.84 mW (4_cts)     19.91 mW (4_cts)
=================================  ===================  ===================

The extracted hold of +0.9 ps is too thin for sign-off's fast corner and
for flat timing at the top. A first fix hung the trunk a fixed number of
root buffers below the clock port, but the tree builder puts a delay buffer
ahead of the root in some runs and not in others, so the next placement fed
it from ``clk_regs`` again. The trunk now hangs on the input of the register
tree's root buffer, wherever that lies. On the placement of the next run the
tree stage then put the macro pins 12 to 19 ps ahead of the registers' mean
at SS (configuration macro 0 at 221.9 ps, registers 241.0 ps) and 1 to 9 ps
after it at FF (137.6 to 144.9 ps, registers 136.2 ps).
