Rebuild repeatability
=====================

A rebuild of release 1.0 from an empty build folder (``make signoff
NUM_CORES=8`` at 2d5bc2b in a fresh clone) gave the same final figures as
``slice_route_9`` within 0.1 ps, but the slice's detailed route took eight
passes where ``slice_route_9`` took six. We built the slice twice more from
empty build folders at commit 2d5bc2b, in two clones at paths of different
length, with ``NUM_CORES=4``, and compared every stage's output by content:
the netlist with ``diff``, each database as a DEF written from it, and the
logs line by line.

Result
------

=============================  ==============================================
output                         two builds
=============================  ==============================================
``1_synth.v``, synthesis stat  byte-equal
``2_floorplan.odb``            byte-equal
``3_1_global.odb``             byte-equal
``3_place.odb``                one cell's orientation differs
``4_cts.odb`` and its reports  byte-equal
route inputs (stage stamp)     equal
``5_route.log``                equal through global route, repair and the
                               timing reports, then apart inside the first
                               pass of detailed route
=============================  ==============================================

The placement difference is the mirroring step at the end of detailed
placement::

   a:  [INFO DPL-0020] Mirrored 10088 instances.
   b:  [INFO DPL-0020] Mirrored 10089 instances.
   a:  - _26071_ NAND2x1_ASAP7_75t_R + PLACED ( 22140 26730 ) N ;
   b:  - _26071_ NAND2x1_ASAP7_75t_R + PLACED ( 22140 26730 ) FN ;

Placement was run again in both clones. Clone a repeated itself byte for
byte. Clone b's second run mirrored 10088 cells and equalled clone a. The
step alone, run on the same database in new sessions, repeated at any
working folder and environment, so the tie it breaks depends on state inside
the placement session and not on the checkout's path. The clock-tree stage
places that cell again, and its database is byte-equal in both clones.

Detailed routing then starts from byte-equal inputs and still parts within
its first pass at eight threads::

   a:      Completing 60% with 4715 violations.    Completing 80% with 6696 violations.
   b:      Completing 60% with 4716 violations.    Completing 80% with 6694 violations.

=====================================  ========================================
build                                  markers after each pass
=====================================  ========================================
``slice_route_9`` (release)            10954, 2301, 1965, 108, 2, 0
rebuild of 1.0 in a fresh clone        10947, 2293, 1977, 103, 9, 4, 4, 0
clone a, this study                    10950, 2287, 1970, 84, 8, 1, 1, 0
``slice_route_10`` (bench rebuild)      10955, 2315, 1983, 98, 5, 5, 0
=====================================  ========================================

Cause and what we did
---------------------

Neither difference comes from the flow. We read every script in
``flow/lib`` and ``flow/rqa_slice``: build paths are relative, and nothing
reads the time, the environment or the checkout's path. Both come from the
tools: the placer's mirroring breaks a tie differently from one session to
the next, and the detailed router's threads do not repeat its first pass.
We changed nothing. Routing on one thread would likely repeat, but it was
not tried, since it would take several times longer.

A rebuild therefore repeats exactly through global placement, and by
content through the clock tree; from detailed routing on, the wiring and
the ECO's cells differ, and the final slacks have agreed within 0.1 ps in
every rebuild so far. Clone b's route was stopped after its first pass
diverged, and a second route at one path was not run, so the router's
run-to-run difference rests on its byte-equal inputs and not on a repeat
at one path.

Repeat of the second release run of 1.2
---------------------------------------

After the second release run of 1.2 (cc145a2, ``slice_route_22`` and
``top_route_21``) failed sign-off's record on the top's wire length, both
levels were built again at 23cf712, whose flow, constraints and RTL are
those of cc145a2, to see how far a rebuild moves the recorded figures:

- ``make slice-final NUM_CORES=8`` in a fresh clone with an empty build
  folder. Placement and the clock tree came out byte-equal to the release
  run's (``3_place.odb``, ``4_cts.odb``); from routing on the databases
  differ. The final wire is 160,513 um against 160,517 um in the router's
  log, setup at SS +16.3 ps against +15.8 ps, hold at FF +7.4 ps in both.
- ``make top-final NUM_CORES=8`` in another fresh clone, with the release
  run's slice copied into its build folder. Synthesis and the floorplan
  came out byte-equal; detailed placement ended 0.1 um apart in HPWL
  (381,302.6 against 381,302.7 um), so the later databases differ in their
  bytes. Every later figure in the logs repeated: the slacks at the tree
  and at global route, the detailed router's markers after each of its
  seven passes and its wire length (434,528 um), the ECO's 216 hold
  buffers, its four router passes and final wire (434,961 um), and hold
  at FF (+6.0 ps).

Both lie far inside the record's 2% band. The top's miss in the release
run came from the change of slice between the trial that wrote the record
and the release run, not from a rebuild.

The third release run of 1.2 (7bd7d5d) rebuilt the slice once more, and
its top's wire came out 2.0% above the second run's, with the same top
netlist, floorplan and slice abstract. The slice's timing views differed
in the second decimal of a picosecond, and the top's timing-driven global
placement followed them (388,115 um of HPWL after detailed placement
against 381,303 um).

Detailed route in a session of its own
--------------------------------------

The slice's global route, repairs and detailed route ran in one session.
We wrote the database of that session just before its detailed route, on
the third run's clock-tree database, and routed it in two new sessions at
four threads each: both wrote byte-equal databases, with 8,021, 1,232, 754,
22 and 0 markers after the passes and 160,519 um of wire. The flow now
writes ``5_1_grt.odb`` after the global route and repairs and runs the
detailed route, fillers and reports in a session of their own
(``flow/rqa_slice/droute.tcl``, 80a43d7).

We then built the slice twice with ``make slice-final NUM_CORES=8`` at
80a43d7, in two fresh clones with empty build folders, side by side:

=============================  ==============================================
output                         two builds
=============================  ==============================================
``1_synth.v`` to ``4_cts.odb``  byte-equal
routed and final databases     bytes differ; the DEF written from each
                               ``6_final.odb`` is equal
``6_final.v``                  byte-equal
``6_final.spef``               equal but for its date line
logs of route, ECO and final   equal line by line, times aside
slice views for the top        ``rqa_slice_SS.lib``, ``rqa_slice_TT.lib``,
                               ``rqa_slice_FF.lib`` and ``rqa_slice.lef``
                               byte-equal
=============================  ==============================================

The first build's views are those that the top's abstract stage wrote
for ``top_route_23``; the second's were written by hand with the same
script (``flow/rqa_top/slice_abstract.tcl``), one corner a session. The
detailed route gave the same markers and wire at eight threads as the
two sessions at four. The top built around either slice therefore reads
the same views, and the top's own rebuild has repeated every logged figure
around one slice (above).
