Slice clock sinks across a macro (slice_route_21)
=================================================

Flat timing on ``top_route_20`` failed one item: at SS the registers and
the 48 macro clock pins spread over 112.9 ps, against 100. The latest
register was ``g_bank[0].u_bank.replace_q`` of each slice, 554.0 ps at
``u_slice_1``. In ``slice_route_20`` that flop stands at (21.2, 37.5) um,
west of configuration macro 0, and the tree builder hung it on
``clkbuf_leaf_22_clk_regs`` at (33.4, 52.4) um, on the macro's east side.
Its clock wire runs round the macro's end, and the slice's own report put
it 25 ps after every other register::

    slice_route_20, 6_final_latency_ss.txt
     163.41         network latency g_bank[2].u_bank.u_ram.u_macro/rclk
             292.17 network latency g_bank[0].u_bank.replace_q$_DFF_P_/CLK

Fix
---

After the tree is built and its buffers are legalized, the slice's clock
step moves every sink whose straight line to its leaf buffer crosses a
macro to the nearest leaf buffer of the same tree that it reaches without
crossing one (``flow/rqa_slice/clock.tcl``, sinks across a macro). On this
placement that moves three sinks::

    [INFO FLW-0204] 3 registers moved to a leaf buffer on their side of a macro:
      {u_flags.g_group\[4\].u_group_gate.u_cell clkbuf_leaf_4_clk clkbuf_leaf_0_clk}
      {g_bank\[0\].u_bank.replace_q$_DFF_P_ clkbuf_leaf_22_clk_regs clkbuf_leaf_6_clk_regs}
      {u_list.list_grant_flow_q\[1\]$_DFF_P_ clkbuf_leaf_27_clk_regs clkbuf_leaf_28_clk_regs}

``slice_route_21`` reran the slice from its clock tree on a copy of
``slice_route_20``'s placement (same RTL and floorplan, 6 threads).

Results
-------

The slice's own figures:

==============================  ===================  ===================
figure                          ``slice_route_20``   ``slice_route_21``
==============================  ===================  ===================
latest register at SS           292.2 ps             276.0 ps
earliest macro clock at SS      163.4 ps             178.8 ps
latest register at FF           176.8 ps             160.1 ps
setup at SS (flow, extracted)   +17.4 ps             +16.3 ps
hold at FF (flow, extracted)    +7.6 ps              +7.4 ps
==============================  ===================  ===================

Flat timing with ``slice_route_21`` in the top of ``top_route_20`` (``make
flat-timing`` on a build folder that links the two) passes in both modes
and corners. The top was not rebuilt around the new slice, whose clock
pins and ports keep their places, so these figures are an estimate until
the next layout of both levels:

==============================  ===================  ===================
figure, flat at SS unless said  ``slice_route_20``   ``slice_route_21``
==============================  ===================  ===================
skew over registers             73.1 ps              58.5 ps
skew with the macros            112.9 ps (fail)      78.4 ps
skew with the macros at FF      98.5 ps              84.4 ps
insertion                       554.0 ps             539.4 ps
tap spread                      16.9 ps              17.0 ps
setup, worst                    +18.9 ps             +21.2 ps
hold at FF, worst               +6.1 ps              +6.1 ps
==============================  ===================  ===================

Sign-off on ``slice_route_21`` (whole run at c750875's flow, own output
folder, no ``--record``) passed all 28 checks that apply, and its record
check found all 21 figures within 2% of ``slice_route_20``'s: setup +16.3
ps, hold +7.4 ps, 19.52 mW, 3,314.9 um2, 160,520 um of wire.
