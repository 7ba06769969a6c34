Top on the slice with the wider configuration gap
=================================================

``make top-final`` at commit 6793aee (4 threads, detailed routing at 8), on
the views of ``slice_route_3``, from synthesis. The sign-off configuration
of 28b08f0 and the pending list of b8586f3 served its sign-off run.
Changes since ``top_route_4``: the slice's views (shorter clock tree), and
the band's balance target 40 ps behind the slices'.

Tree
----

::

   HTREE slice views from 6_final.odb: clock tree 158.6 to 222.5 ps at SS, balanced to 190.5 ps behind the clk pin
   BALANCE band: 1856 flops at 496.1 ps, target 488.6 ps, slices' flops at 448.6 ps, 11 delay buffers
   BALANCE merge: 338 flops at 450.7 ps, target 448.6 ps, slices' flops at 448.6 ps, 4 delay buffers
   BALANCE spine_0: 372 flops at 461.1 ps, target 448.6 ps, slices' flops at 448.6 ps, 5 delay buffers
   BALANCE spine_1: 348 flops at 452.5 ps, target 448.6 ps, slices' flops at 448.6 ps, 5 delay buffers
   SKEW after the tree (SS, placement parasitics): 93.9 ps, top registers 412.7 to 488.2 ps, slice registers 394.2 to 470.0 ps

The skew figure after the tree includes the band's 40 ps allowance.

Route
-----

::

   SLACK after repair at global route: SS setup WNS 27.8 ps TNS 0.0 ps, FF hold WNS 7.4 ps TNS 0.0 ps

Global routing with no overflow; detailed routing 6431, 1077, 862, 27, 0
markers (53 minutes at 8 threads).

Final database
--------------

::

   FINAL SS: setup WNS 12.7 ps TNS 0.0 ps, hold WNS 17.1 ps TNS 0.0 ps
   FINAL FF: setup WNS 170.8 ps TNS 0.0 ps, hold WNS -30.9 ps TNS -3724.2 ps
   FINAL cells 21628, area 3129.1 um2, hold buffers 932

Tap report on the extracted layout (``6_final.tap_SS.txt``)::

   tap            slice          early ps    late ps
   htree_tap_0    u_slice_0         262.6      299.4
   htree_tap_1    u_slice_1         264.4      301.3
   htree_tap_2    u_slice_2         252.7      288.1
   htree_tap_3    u_slice_3         255.1      290.9
   htree_tap_4    u_slice_4         262.1      298.8
   htree_tap_5    u_slice_5         264.3      301.1
   htree_tap_6    u_slice_6         252.5      287.9
   htree_tap_7    u_slice_7         254.9      290.7
   spread at SS: early 11.9 ps, late 13.4 ps, limit 20.0 ps
   spread at FF: early 9.9 ps, late 11.4 ps, limit 20.0 ps

The taps of row pair 0 arrive about 11 ps after those of pair 1 on the
routed layout, against under 6 ps on the estimate.

Hold at FF
----------

The allowance did not mend hold. Mean register arrival by branch, without
derates (tree stage estimate against the extracted layout):

============  ========  =========  ========  =========
branch        SS est.   SS routed  FF est.   FF routed
============  ========  =========  ========  =========
band          476.5     474.8      282.8     283.3
merge         430.3     468.8      270.2     311.2
spine pair 0  447.2     483.4      278.9     318.2
spine pair 1  432.1     463.1      268.5     303.0
============  ========  =========  ========  =========

The branches below the trunk again routed 31 to 41 ps slower than their
estimate, now against a lower target, so the band's allowance only brought
them back to where they were in ``top_route_4``. Worst hold path at FF::

   Startpoint: u_apb_target.wdata_q[25]$_DFFE_PP_   (band, clock 261.8 ps with the early derate)
   Endpoint: g_spine[1].u_spine.pair0_cfg_wdata_q[25]$_DFF_P_   (spine, 333.1 ps with the late derate)
   slack -30.9 ps

The band leaves the clock at the root, so no part of its path is shared
with the spine's and the 5% derate counts on the whole of both, about
30 ps at FF. Repair at global route saw the estimated clocks and added no
hold buffers for these paths. What mends it is a correct estimate of the
trunk, or repair against the extracted layout (an ECO stage at the top);
neither has been built.

Own checks on this build
------------------------

- shares: SLVT 4180 of 21470 cells, 19.47%; hold buffers 67.94 of
  3122.22 um2, 2.18%: pass.
- cell count on the placed databases: slice 23273, top 19903, whole
  design 206087 cells, +0.0% against 206000: pass.
- flat timing, clock figures, IR drop and scan shift: see
  ``runs/own_checks.rst``.

Sign-off
--------

``signoff run signoff/rqa_top.toml -j 5 --record`` (1 h 40 min, DRC
100 minutes of it): SIGNOFF FAIL, 23 checks pass; failed::

   FAIL  drc          3 of 5 items passed, 6013 s
           fail rule/M6.W.3: 14 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
           note: the deck ran on 224 of the die's 1116 windows
   FAIL  slack        hold/func/FF: -0.030879 ns, 220 of 7400 endpoints; hold/func/TT: -0.010711 ns, 20 endpoints
   FAIL  electrical   slew/func/SS: 78 pins over; worst _17315_/A 0.4196 ns (at most 0.32)
   FAIL  ir           drop/VDD: 4.5437 %, drop/VSS: 4.3836 % (at most 2), over 13 M9 pin shapes a rail
   FAIL  rtl          registers: 643 of 3047 registers' next states differ from the RTL
   FAIL  levels       rqa_slice: the slice run says FAIL

Setup passes at SS, TT and FF in both modes (+12.7 ps at SS), and LVS,
equivalence with the synthesized netlist, gate-level simulation of the
bench, crossings, grid, power (308.8 mW), routing, clocks, structure and
mutants pass. The DRC markers sit on the H-tree in the spine: the trunk's
rule doubles the width on M6 and M7, so its wrong-way jogs are an even
multiple of the minimum width. Nine registers of ``u_extractor`` in the RTL
have no partner in the final netlist, and the next states of what reads
them could not be matched; the top's synthesis does not keep flop names the
way sign-off's help asks. Each miss has a row in ``signoff/pending``.
