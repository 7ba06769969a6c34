Slice on the RTL after freeze
=============================

``make signoff`` at commit 2678d53 built the slice from an empty ``build/``
(``make slice-final``: placement and tree on 8 threads, route and ECO on
their fixed 8), then ran its sign-off with ``--record``. It is the first
layout of the RTL that changed after freeze for the review cases (the
chain stage's same-flow replace, the sweep pointer's share of the reserved
cycles, the extractor's lone beat).

Changes
-------

- The route stage restarts in a new session when the router's incremental
  update stops with a heap underflow (GRT-0183): the database is written and
  the next session legalizes, routes the whole slice again and repeats the
  repairs. An earlier attempt on this RTL had stopped there in
  ``repair_design``. On this run the stage needed no restart: its log has
  no FLW-0303 line, so the restart itself has not yet run.

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_5``    ``slice_route_6``
===================================  ===================  ===================
placed (cells, taps, macros)         54.1%                5,122 um2, 54.2%
repair at global route               321 hold buffers     63 buffers, 443 hold buffers
setup / hold at global route         n/a                  -2.5 ps SS / +17.0 ps FF
detailed-route markers by pass       10894, 2179, ... 0   11075, 2145, 1833, 72, 4, 3, 3, 0
ECO swaps to SLVT                    132                  131, none undone
ECO setup / hold (extracted)         +17.4 / +8.1 ps      -3.4 > +15.6 ps / +7.2 ps
utilization, final                   56.5%                56.6%
===================================  ===================  ===================

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 6 --record``::

   SIGNOFF PASS rqa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.2 ps at SS and hold +7.6 ps at FF, the same in both modes; clock
latency 226.8 ps, skew 50.9 ps, clock-pin slew 23.5 ps at TT; IR drop
0.33%; power 36.80 mW, of which 29.68 mW are the macros' Liberty power;
mutants 90% and 70% (control); lines 100% and branches 99.4%; the outline
goal (9,780 of at most 9,800 um2) passes. Figures on the macros' paths rest
on their typical-only views and are estimates.
