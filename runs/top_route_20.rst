Top with the three-slot extractor (top_route_20)
================================================

The top was built by ``make top-final TOP_CORES=8`` around the slice of
``slice_route_20`` (list depth 8), in a fresh clone started at e7d3e05 and
moved to 5338925 after synthesis, which adds only the ``header_chain``
test and documents. Its extractor parses every header of a beat in one
cycle. Sign-off ran whole with ``--record`` on that build after the
slice's own run had passed, and passed all 28 checks that apply
(``crossings`` among them, with the entry for the net ``response_rdata``).
Its figures are in ``runs/signoff.csv``.

Results
-------

Sign-off's figures against the first release run of 1.2:

==============================  ===================  ===================
figure                          ``top_route_19``     ``top_route_20``
==============================  ===================  ===================
synthesized cells, top          18,158               19,228
cells as placed, top            20,467               21,165
cells as routed, top            22,558               23,963
cell area, top                  3,222 um2            3,400.7 um2
wire length                     424,286 um           452,469 um
setup, worst (SS)               +29.0 ps             +34.7 ps
hold, worst (FF)                +4.3 ps              +6.1 ps
power with eight slices (TT)    177.06 mW            171.50 mW
clock slew at TT                50.4 ps              38.3 ps
static IR drop, VDD and VSS     1.08% and 1.17%      1.23% and 0.94%
mutants, all and control        27/30 and 16/20      27/30 and 17/20
lines and branches covered      99.8% and 99.5%      99.8% and 99.6%
==============================  ===================  ===================

The worst setup path now runs from the input buffer's read pointer into
the window's crossing table (``window_second_crosses_q``), at +34.7 ps.
The third header slot adds 716 cells to the top's synthesis. The whole
design places 207,901 cells (slice 23,342, top 21,165), 0.9% above the
planned 206,000, and the own cell-count check passes. The own share check
gives 145 SLVT cells of 23,963 (0.61%) and 1,537 hold buffers, 3.30% of
the cell area. Scan shift through all nine chains of the top passes.

The ECO's hold repair found 234 endpoints at FF, 34.8 ps at worst, on the
spine's lane registers, and added 380 buffers. Its detailed route cleared
all but two shorts on M6 in six passes and the last two in the 21st. The
whole ``top-final`` took 143 minutes, a CI dry run sharing the machine
for part of it.

Flat timing
-----------

``make flat-timing`` on this build passes setup and hold in both modes and
corners, but fails one clock item at SS::

    registers  26460 clock pins, earliest 480.9 ps at u_extractor.slot_header_q[72]$_DFFE_PN_/CLK,
                                 latest   554.0 ps at u_slice_1/g_bank[0].u_bank.replace_q$_DFF_P_/CLK
    macros        48 clock pins, earliest 441.2 ps at u_slice_6/g_bank[2].u_bank.u_ram.u_macro/rclk
    pass  skew                       73.1 ps over 26460 register clock pins at SS, limit 100
    FAIL  skew-with-macros           112.9 ps with the 48 macro clock pins, limit 100
    pass  tap-spread                 16.9 ps over the eight slice clk pins, limit 20

At FF the skew is 98.5 ps with and without the macros, and the tap spread
14.9 ps. The late register is clocked across a configuration macro inside
the slice. ``runs/slice_route_21.rst`` gives the cause and the slice's fix,
with flat figures of the fixed slice in this top. The budget report, the
flat IR check and the top's tap report were not run on this build.
