Release 1.0
===========

``make signoff NUM_CORES=8`` at commit ad34700, started 08:29 and ended
10:39 (2 h 10 min) on the project's machine (15 cores, 47 GB), in a fresh
clone of the repository with an empty build folder. Every stage of both
levels, from synthesis on, both sign-offs, the own checks and the hand-off
ran in this command. The flow, constraints, RTL and tests at ad34700 are
those of 1eba9ab; ad34700 added run records and documents. The slice is
``slice_route_9`` and the top ``top_route_11``.

An earlier ``make signoff`` at 1eba9ab (``slice_route_8``,
``top_route_10``) also gave SIGNOFF PASS at both levels, but its build
folder kept both synthesized netlists and the slice's floorplan, placement
and tree from the run before; this run replaces it as the release run.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-24T08:29:34 at ad34700
   slice_build pass 32 min 
   slice_signoff pass 23 min SIGNOFF PASS
   top_build pass 55 min 
   check_reset pass 0 min 
   check_scan_slice pass 0 min 
   check_shares_slice pass 0 min 
   check_shares_top pass 0 min 
   flat_timing pass 5 min 
   flat_ir pass 5 min 
   check_scan_top pass 18 min 
   budget_report pass 15 min 
   top_tap_report pass 0 min 
   handoff pass 2 min 
   top_signoff pass 41 min SIGNOFF PASS
   signoff: ended 2026-12-24T10:39:30

Verdicts
--------

=======================  =====================================================
level                    verdict
=======================  =====================================================
``rqa_slice``            SIGNOFF PASS: 28 passed; not applicable: frozen,
                         antenna, rebuilt, levels, faults, record
``rqa_top``              SIGNOFF PASS: 29 passed; not applicable: frozen,
                         antenna, rebuilt, faults, record
=======================  =====================================================

Both levels are signed off. The top's sign-off read setup +18.6 ps at SS,
hold +5.7 ps at FF, clock slew 35.0 ps at TT, IR drop 1.26% and 1.78% from
the bumps, DRC with no judged marker, mutants 27 of 30 and 19 of 20, and
coverage 99.8% of lines and 99.3% of branches. The slice's read setup
+14.9 ps at SS and hold +10.4 ps at FF. ``runs/signoff.csv`` holds both
levels' figures from this run.

Own checks
----------

=============================  ==================================================
check                          result
=============================  ==================================================
reset, four-state              pass
scan shift, slice              pass, four chains of 786 and 787 flops
scan shift, top                pass, eight chains of 3,500 or 3,501 flops and
                               the APB chain of 81
SLVT and hold-buffer shares    slice 2.69% and 6.66%, top 12.48% and 2.86%
flat timing, SS and FF         pass in both modes: setup +18.6 ps at SS, hold
                               +5.7 ps at FF, skew 67.0 and 78.2 ps, insertion
                               544.9 ps at SS, 16 neighbour links met
flat IR                        slice 0.36% and 0.45%, top 0.69% and 0.65%,
                               together 1.05% and 1.10%
slice budgets by placement     pass at SS and FF in all eight copies; smallest
                               margin 25.5 ps (``upd_credit`` of
                               ``u_slice_0``, early, FF)
tap report                     11.5 ps at SS and 10.2 ps at FF
hand-off views                 15 views written and checked
=============================  ==================================================

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
- The slice route stage's restart after GRT-0183 did not run: the error
  did not occur.
