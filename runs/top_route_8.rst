Top on the slice of the changed RTL, first make signoff
=======================================================

``make signoff`` at commit 2678d53 from an empty ``build/`` (the slice's
stages had been built minutes before by ``make slice-final`` at the same
flow, which the stage hashes reused). The top stages ran with
``TOP_CORES=8``. The ECO stage started after commit 8ba548d, whose ECO
strengthens the drivers of slow clock pins; the stages before it are the
same at both commits. The slice is ``slice_route_6``.

Changes since ``top_route_6``
-----------------------------

- The RTL after freeze, in the slice and in the top.
- Scan stitching by region with lockup latches only where needed
  (``top_scan_1``), clock wires estimated as the trunk extracts
  (``top_route_7``), and the top grid for sign-off's slice load
  (``top_grid_ir``), none of which had been through a full build.
- The ECO swaps the drivers of register clock pins above 52 ps at TT.

Tree, route and ECO
-------------------

::

   BALANCE band: 1870 flops at 483.2 ps, slices' flops at 489.6 ps, 11 delay buffers
   TAP SPREAD PASS at SS: 9.5 ps
   SLACK after repair at global route: SS setup WNS 45.5 ps TNS 0.0 ps, FF hold WNS 7.5 ps TNS 0.0 ps
   ECO on the routed top: SS setup WNS 59.5 ps, TT hold WNS 0.4 ps, FF hold WNS -31.5 ps TNS -1090.1 ps, slew violations 1
   ECO clock edges, round 1: worst clock-pin slew 69.0 ps at TT, 2 drivers above 52 ps
   ECO routed with 0 router markers
   FINAL SS: setup WNS 61.4 ps TNS 0.0 ps, hold WNS 28.1 ps TNS 0.0 ps
   FINAL FF: setup WNS 303.8 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps

Global routing had no overflow (M6 1.1%, M7 4.0% used). Detailed routing
went 7464, 1214, 891, 47, 2, 2, 0 markers. Hold from the band into the
spine read -31.5 ps at FF on the extracted routed top before the ECO,
against -53.5 ps on ``top_route_6``. The SLVT flavour of the two band leaf
buffers with slow clock pins gained only 1 ps, so the cause is their leaf
wire, not the driver.

Sign-off
--------

``signoff run signoff/rqa_top.toml -j 8 --record``::

   SIGNOFF FAIL rqa_top (not signed off): 25 passed; failed: structure, routing, ir; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The three failures are pending rows of ``top_route_6`` under which nothing
failed any more: the lockup latches now match the latch entry, the routing
rules pass, and IR drop from the bumps reads 1.34% VDD and 1.78% VSS
against 2% (was 5.81% and 6.07%). Those rows were removed. Clock slew at TT
stayed open at 72.8 ps on 12 of 3,091 clock pins. Setup +61.4 ps at SS,
hold +6.3 ps at FF, DRC, LVS, equivalence, gate simulation, mutants (27 of
30, 18 of 20) and coverage pass.

Own checks
----------

Reset, scan shift through every chain of both levels, cell shares (SLVT
12.48%, hold buffers 2.64% of cell area), flat timing (setup +18.0 ps at
SS, hold +6.3 ps at FF, skew 79.3 ps at SS and 98.6 ps at FF, insertion
545.3 ps, 16 neighbour links met), flat IR (top 0.80% and 0.75%, together
1.29% and 1.16%), tap report (15.1 ps at SS, 13.8 ps at FF) and the
hand-off views pass. The budget report fails at SS::

   FAIL  u_slice_2 cand_in_data late 379.0 ps against 360 ps
   BUDGET FAIL SS, 6 group figures outside the slice's budgets

The path runs from ``u_slice_3``'s ``u_chain.out_q[0]`` through the
slice's output buffer, a ``BUFx2`` that drives 28.4 fF of link across the
channel (117.4 ps, 237.5 ps of slew), into ``u_slice_2``. The slice's SDC
timed its outputs at 5 fF, so the buffer was sized for that. The slice's
SDC now gives the chain outputs 30 fF.
