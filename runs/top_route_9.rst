Top with driver copies on slow clock leaves, signed off
=======================================================

``make top-final TOP_CORES=8`` in a build folder of its own, from the
global-route database of ``top_route_8`` (the stages up to global routing
hash to the same inputs): detailed routing at commit 62fa650, with the
H-tree at three times the spacing, then the ECO with driver copies on slow
clock leaves and the final stage at b140215. The first ECO route was stopped by the
machine's out-of-memory killer while ``top_route_8``'s sign-off ran beside
it, and the stage was run again. Sign-off ran at commit 479f86f, whose
pending list holds no row of sign-off's own.

Changes since ``top_route_8``
-----------------------------

- The detailed route takes the H-tree nets at three times the spacing on
  M6 and M7. The LEF's spacing table asks 0.072 um beside any wire wider
  than 0.033 um, and the router holds a net with a rule to the rule's
  spacing (0.064 um at double spacing). With triple spacing in global
  routing as well, the router's overflow iterations stopped on GRT-0229
  (an edge usage of 65,441 against 3,400), so global routing keeps double
  spacing.
- In the ECO, a register whose clock pin stays above 52 ps at TT after its
  driver is strengthened moves to a copy of that driver, fed from the
  driver's input and placed among the registers it takes::

     ECO clock edges, round 1: worst clock-pin slew 68.8 ps at TT, 2 drivers above 52 ps
     ECO clock edges: eco_clock_clone_0 (BUFx12f_ASAP7_75t_SL) takes 13 registers from clkbuf_8_151__f_clk_band
     ECO clock edges: eco_clock_clone_1 (BUFx12f_ASAP7_75t_SL) takes 10 registers from clkbuf_8_150__f_clk_band
     ECO routed with 0 router markers
     FINAL SS: setup WNS 62.2 ps TNS 0.0 ps, hold WNS 25.3 ps TNS 0.0 ps
     FINAL FF: setup WNS 303.8 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps

Results
-------

===================================  ===================  ===================
figure                               ``top_route_8``      ``top_route_9``
===================================  ===================  ===================
detailed-route markers by pass       7464 ... 2, 2, 0     7436, 1212, 875, 32, 1, 1, 0
clock-pin slew at TT (sign-off)      72.8 ps, 12 pins     51.5 ps, none over 60
setup at SS / hold at FF (sign-off)  +61.4 / +6.3 ps      +62.2 / +5.4 ps
IR drop at the bumps (sign-off)      1.34% / 1.78%        1.34% / 1.78%
tap spread, SS / FF (extracted)      15.1 / 13.8 ps       16.8 / 15.3 ps
flat skew, SS / FF                   79.3 / 98.6 ps       81.1 / 100.2 ps
SLVT share, hold-buffer share        12.48%, 2.64%        12.49%, 2.65%
===================================  ===================  ===================

Sign-off
--------

``signoff run signoff/rqa_top.toml -j 8 --record``, with the slice of
``slice_route_6`` (SIGNOFF PASS)::

   SIGNOFF PASS rqa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are SIGNOFF PASS: setup +62.2 ps at SS, hold +5.4 ps at FF,
clock slew 51.5 ps at TT, IR drop 1.34% VDD and 1.78% VSS from the bumps,
DRC with no marker, LVS, equivalence, gate simulation, mutants (27 of 30,
19 of 20) and coverage (99.8% of lines, 99.3% of branches).

Own checks
----------

Cell shares, flat IR (top 0.80% and 0.75%, together 1.29% and 1.16%),
scan shift through the nine chains of the top, the tap report and flat
timing in ``shift`` at SS and FF and in ``func`` at SS pass. Flat timing in
``func`` at FF fails on skew::

   registers  28090 clock pins, earliest   274.2 ps at u_extractor.skid_bytes_q[9]$_DFF_P_/CLK, latest   374.4 ps at u_slice_1/g_bank[3].u_bank.result_q[3]$_DFF_P_/CLK
   FAIL  skew                       100.2 ps over 28090 register clock pins at FF, limit 100

The earliest register is in the band and the latest inside a slice, whose
own tree spreads 60 ps. The tree stage rounded each local tree to the
nearest delay stage, which left the band 6.4 ps ahead of the slices' mean.
It now brings each local tree to at least that mean (4e9c673). The budget
report misses at SS as on ``top_route_8`` (see there), by up to 19.1 ps::

   FAIL  u_slice_2 cand_in_data late 379.1 ps against 360 ps
   BUDGET FAIL SS, 6 group figures outside the slice's budgets
   BUDGET PASS FF

The flat
excerpt and the tap report of this run are in
``runs/flat_timing_top_route_9.txt``.

.. image:: images/top_route_9.png
   :width: 200
