Slice with 30 fF on the chain outputs and a 30 ps hold margin
=============================================================

``make signoff`` at commit 1eba9ab, in the build folder of
``slice_route_7``, whose floorplan, placement and tree it kept (their
stage hashes matched), from the route stage on. The top of this run is
``top_route_10``.

Change
------

Hold repair at global route works to 30 ps instead of 22. On
``slice_route_7`` extraction read the path from ``scan_in[2]`` into a bank
result register 23 ps worse than the global-route estimate, and it missed
by 1.8 ps at FF. The margin keeps the 6 ps by which flat timing reads hold
inside a block worse than the block alone.

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_6``    ``slice_route_8``
===================================  ===================  ===================
chain output load in the SDC         5 fF                 30 fF
hold at global route (estimate)      +17.0 ps             +30.0 ps
detailed-route markers by pass       11075, ... 3, 0      10950, 2290, 1958, 107, 5, 0
ECO setup (extracted)                -3.4 > +15.6 ps      -9.6 > +15.3 ps
ECO hold (extracted)                 +7.2 ps              +8.2 ps
clock tree behind the clk pin, SS    176.5 to 236.7 ps    175.9 to 242.6 ps
utilization, final                   56.6%                58.3%
===================================  ===================  ===================

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 6 --record``::

   SIGNOFF PASS rqa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.9 ps at SS and hold +10.4 ps at FF; clock latency 227.5 ps, skew
57.0 ps, clock-pin slew 26.4 ps at TT; IR drop 0.33%; power 36.81 mW, of
which 29.68 mW are the macros' Liberty power; mutants 90% and 70%; lines
100% and branches 99.4%. The slice's own tree now spreads 66.7 ps at SS
behind its pin (60.2 ps on ``slice_route_6``), which adds to the skew
across both levels.
