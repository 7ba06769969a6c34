Release 1.0's layouts rebuilt and signed off on the new bench
=============================================================

No new test failed on the released RTL, so the RTL, flow and constraints
stay those of release 1.0. To run gate-level simulation on the new bench,
which needs the built netlists, and to see that release 1.0 still passes
the release bars, we rebuilt both levels from an empty build folder and
signed them off under ``--release`` with the bench of b78e9e1. The slice of
this run is ``slice_route_10`` and the top ``top_route_12``.

How it ran
----------

This was not one ``make signoff``. The build ran in a fresh clone at
2d5bc2b, whose flow, constraints and RTL are those of release 1.0 (ad34700),
as ``make slice-final NUM_CORES=8`` and then ``make top-final
TOP_CORES=8``, from 19:44 to 23:30 on a machine shared with the bench's
mutant runs and the repeatability builds, so the times are no guide. At
987db55 the bench's part of the slice's design file no longer feeds the
synthesis stamp, but at 2d5bc2b it did, so a checkout of the new bench over
that build folder would have rebuilt the slice. Sign-off therefore ran from
a second checkout at 987db55 whose ``build/`` is a link to the clone's, with
the commands of ``make signoff``::

   signoff run signoff/rqa_slice.toml -j 6 --release
   signoff run signoff/rqa_top.toml -j 8 --release

The own checks ran in the clone at 2d5bc2b with their ``make`` targets.
Sign-off's record (``runs/signoff.csv``) holds no mutant figure, and a
``--record`` run of the slice's function checks at 987db55 left it
unchanged.

Slice
-----

The stages repeated the release's up to the clock tree (``runs/rebuild_repeat.rst``),
and detailed routing took seven passes (10955, 2315, 1983, 98, 5, 5, 0
markers)::

   ECO on the routed slice: setup WNS -9.6 ps TNS -46.7 ps, hold WNS 8.2 ps TNS 0.0 ps, slew violations 0
   ECO after the swaps: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, slew violations 0
   SIGNOFF PASS rqa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===================================  ===================  ===================
figure                               ``slice_route_9``    ``slice_route_10``
===================================  ===================  ===================
sign-off setup at SS / hold at FF    +14.9 / +10.4 ps     +15.0 / +10.4 ps
clock-pin slew at TT                 26.4 ps              26.4 ps
power at TT (workload)               36.81 mW             36.81 mW
wire length                          170,208 um           170,189 um
SLVT and hold-buffer shares (own)    2.69%, 6.66%         2.69%, 6.66%
mutants, all and control             90%, 70%             93.3%, 85%
lines and branches                   100%, 99.4%          100%, 99.4%
===================================  ===================  ===================

Gate-level simulation passed every run of the new bench, on the
synthesized and the final netlist, from three random starts and from all
ones. The release bars add the record check, which passed with 20 figures
within their margins. The top's sign-off under ``--release`` ran 81
minutes on the loaded machine, and its record check passed 21 figures.

Top
---

The top was built on ``slice_route_10``. Its tree, ECO and final figures
repeat those of ``top_route_11``, and both of its detailed routes took the
release's passes (6846, 1378, 890, 12, 2, 2, 0 markers, and 1255, 91, 68,
2, 2, 0 in the ECO)::

   ECO on the routed top: SS setup WNS 20.3 ps, TT hold WNS 12.4 ps, FF hold WNS -8.8 ps TNS -182.4 ps, slew violations 9
   ECO after repair, changed nets estimated: SS setup WNS 20.3 ps, TT hold WNS 13.5 ps, FF hold WNS 6.0 ps TNS 0.0 ps, slew violations 0
   FINAL SS: setup WNS 18.6 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
   FINAL FF: setup WNS 304.9 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
   FINAL cells 22501, area 3249.5 um2, hold buffers 1271
   SIGNOFF PASS rqa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===================================  ===================  ===================
figure                               ``top_route_11``     ``top_route_12``
===================================  ===================  ===================
sign-off setup at SS / hold at FF    +18.6 / +5.7 ps      +18.6 / +5.7 ps
sign-off setup at TT                 +227.0 ps            +226.2 ps
clock-pin slew at TT                 35.0 ps              35.0 ps
sign-off IR from the bumps           1.26% / 1.78%        1.26% / 1.78%
power at TT (workload)               308.98 mW            308.97 mW
flat setup at SS / hold at FF        +18.6 / +5.7 ps      +18.6 / +5.7 ps
flat skew at SS / FF                 67.0 / 78.2 ps       67.0 / 78.2 ps
insertion at SS                      544.9 ps             544.9 ps
worst neighbour-link hold at FF      48.1 ps              48.1 ps
tap report, SS / FF                  11.5 / 10.2 ps       11.5 / 10.2 ps
flat IR, slice and top together      1.05% / 1.10%        1.05% / 1.10%
SLVT and hold-buffer shares (own)    12.48%, 2.86%        12.48%, 2.86%
mutants, all and control             90%, 95%             90%, 95%
lines and branches                   99.8%, 99.3%         99.8%, 99.3%
===================================  ===================  ===================

Own checks on these databases, each with its ``make`` target in the clone:

=======================  ======  =======================================
check                    result  figure
=======================  ======  =======================================
four-state reset         pass
scan shift, slice        pass    4 chains, 1,043 shift cycles
scan shift, top          pass    9 chains, 3,757 shift cycles
cell shares              pass    slice 2.69% SLVT, 6.66% hold buffers;
                                 top 12.48%, 2.86%
flat timing              pass    both modes at SS and FF, 16 links met
flat IR                  pass    slice 0.36% and 0.45%, top 0.69% and
                                 0.65%
slice budgets            pass    SS and FF, all eight copies
tap report               pass    11.5 ps at SS, 10.2 ps at FF
hand-off views           pass    15 views
=======================  ======  =======================================

Not checked
-----------

- No bad input of the own checks was run here; each one's failing run is
  in ``runs/own_checks.rst``.
- The DRC deck samples windows of the die (36 of 105 in the slice), as in
  every run.
- Figures on the macros' paths rest on their typical-only views and are
  estimates.
