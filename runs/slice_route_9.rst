Slice of the release run, from an empty build folder
====================================================

``make signoff NUM_CORES=8`` at commit ad34700, in a clean clone with an
empty build folder: every stage of the slice from synthesis on ran in this
command. The flow files are those of 1eba9ab (ad34700 adds run records and
documents only). The top of this run is ``top_route_11``; the run is
recorded in ``runs/release_1_0.rst``.

Stages
------

Synthesis to the tree took 5 minutes, the whole slice build 32 minutes::

   ECO on the routed slice: setup WNS -9.5 ps TNS -46.0 ps, hold WNS 8.2 ps TNS 0.0 ps, slew violations 0
   ECO after the swaps: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, slew violations 0

Detailed routing went 10954, 2301, 1965, 108, 2, 0 markers.

Results
-------

===================================  ===================  ===================
figure                               ``slice_route_8``    ``slice_route_9``
===================================  ===================  ===================
build folder at the start            synthesis to tree    empty
                                     kept
detailed-route markers by pass       10950, 2290, 1958,   10954, 2301, 1965,
                                     107, 5, 0            108, 2, 0
ECO setup (extracted)                -9.6 > +15.3 ps      -9.5 > +15.3 ps
ECO hold (extracted)                 +8.2 ps              +8.2 ps
sign-off setup at SS / hold at FF    +14.9 / +10.4 ps     +14.9 / +10.4 ps
clock tree behind the clk pin, SS    175.9 to 242.6 ps    175.9 to 242.6 ps
wire length                          170,184 um           170,208 um
cells (macros aside), utilization    26,751, 58.3%        26,751, 58.3%
===================================  ===================  ===================

The two runs agree to a tenth of a picosecond in slack; the routed wires
differ by 24 um.

Sign-off
--------

``signoff run signoff/rqa_slice.toml -j 6 --record`` (23 minutes)::

   SIGNOFF PASS rqa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.9 ps at SS (the chain output ``cand_out_data[40]``; +19.8 ps
between registers) and hold +10.4 ps at FF (``cand_in_hint_valid``);
clock-pin slew 26.4 ps at TT; port skew 18.5 ps at SS against 58.8 ps; IR
drop 0.33% VDD and 0.30% VSS; power 36.81 mW at TT; mutants 90% (27 of 30)
and 70% (14 of 20); lines 100% and branches 99.4%; die 9,780 um2 against
the goal of 9,800.

The slice's models, written one corner a session (``make handoff``), give
``clk`` to ``cand_out_valid`` at the smallest load (1.44 fF) as 324.3 ps at
SS, 240.0 ps at TT and 192.5 ps at FF, and at 23.04 fF as 356.3, 261.8
and 208.3 ps.

.. image:: images/slice_route_9.png
   :width: 200
