Release 1.0
===========

``make signoff NUM_CORES=8`` at commit 1eba9ab, started 05:31 and ended
07:47 (2 h 16 min) on the project's machine (15 cores, 47 GB). The checkout was clean.
The build folder was not empty: it held the synthesized netlists of both
levels and the slice's floorplan, placement and tree from the run before
(``slice_route_7``), whose stage inputs hash the same at 1eba9ab, so the
command did not run those stages again. Every later stage of both levels,
both sign-offs, the own checks and the hand-off ran in this command. The
slice is ``slice_route_8`` and the top ``top_route_10``.

Summary
-------

``build/signoff_summary.txt``::

   signoff: started 2026-12-24T05:31:10 at 1eba9ab
   slice_build pass 37 min 
   slice_signoff pass 25 min SIGNOFF PASS
   top_build pass 57 min 
   check_reset pass 0 min 
   check_scan_slice pass 0 min 
   check_shares_slice pass 0 min 
   check_shares_top pass 0 min 
   flat_timing pass 5 min 
   flat_ir pass 5 min 
   check_scan_top pass 19 min 
   budget_report pass 13 min 
   top_tap_report pass 0 min 
   handoff pass 2 min 
   top_signoff pass 40 min SIGNOFF PASS
   signoff: ended 2026-12-24T07:47:14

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

Both levels are signed off. The top's sign-off read setup +84.9 ps at SS,
hold +5.7 ps at FF, clock slew 46.1 ps at TT, IR drop 1.26% and 1.78% from
the bumps, DRC with no marker, mutants 27 of 30 and 19 of 20, and coverage
99.8% of lines and 99.3% of branches. The slice's read setup +14.9 ps at
SS and hold +10.4 ps at FF.

Own checks
----------

=============================  ==================================================
check                          result
=============================  ==================================================
reset, four-state              pass
scan shift, slice              pass, four chains of 786 and 787 flops
scan shift, top                pass, eight chains of 3,500 or 3,501 flops and
                               the APB chain of 81
SLVT and hold-buffer shares    slice 2.69% and 6.66%, top 12.59% and 2.51%
flat timing, SS and FF         pass in both modes: setup +23.0 ps at SS, hold
                               +5.7 ps at FF, skew 69.1 and 76.7 ps, insertion
                               538.9 ps at SS, 16 neighbour links met
flat IR                        slice 0.36% and 0.45%, top 0.75% and 0.73%,
                               together 1.11% and 1.18%
slice budgets by placement     pass at SS and FF in all eight copies
tap report                     13.7 ps at SS and 12.5 ps at FF
hand-off views                 15 views written and checked
=============================  ==================================================

What was not checked
--------------------

- The figures on the macros' paths rest on their typical-only views, and
  are estimates.
- The stages of the slice up to its tree and both synthesis stages came
  from the run before at the same inputs, not from this command.
- No bad input was run in this command; each own check's failing run is in
  ``runs/own_checks.rst``.
