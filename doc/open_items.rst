Open items
==========

Pontedera-RQA signs off at both levels in its last release, 1.2 (c27782b,
``runs/release_1_2.rst``), on the RTL with the port mends and the
three-slot extractor. Three release runs before it did not sign off the
top (``runs/release_1_2_run_1.rst`` to ``runs/release_1_2_run_3.rst``).
These notes keep what is still open,
each with its figures and the record that holds them. The README lists
them in a line each.

Function and verification
-------------------------

- At a main reset ``apb_pready`` falls at once, so a master that samples
  it as ``rst_n`` falls may see it change inside its setup window (DR-35).
- The fold of several grants into one waiting record clamps at
  -4,194,303, so grants that exceed the record by more than that give a
  figure different from one-after-another application (DR-36). The
  interface note states it.
- A grant that empties a waiting request now sends a request of zero
  bytes, also where the scheduler's own arithmetic already gives zero.
- A request of the highest waiting priority that waits behind worse
  requests raised to its priority can be overtaken by a newer request of
  that priority in the other column. The interface note's
  Ordering lets raised worse requests leave first but does not state this
  consequence. It was found by reasoning and by a model of the chain and
  merge outside the repository, not by a bench test.

- Mutant survivors of the draw on the mended RTL (2466ad3), each with its
  reason in ``doc/verification.rst``: top 27 (a valid hint of priority 0
  in a copy of the slice, which every receiver takes as no hint), slice
  109 and top 21 (idle reads of a configuration macro whose data nothing
  uses), top 19 and top 105 (the bank clear in the second half of
  initialization), and top 109 (the extractor's input buffer loading a
  beat while ``burst_ready`` is low, not shown unreachable at the ports,
  and no test reaches it), and top 95 (the enable of a grant count at place 0 of the
  input buffer in one copy of the slice, in a cycle that no input reaches,
  which sign-off's proof did not settle in its time). Slice 105 and top 17
  are caught by tests written since (CI dry run on 092c2ec), and top 110 by
  ``reused_entry``.
- The reference model takes a request's priority from the flow's current
  configuration, while the interface note lets a waiting request keep the
  priority it was inserted with. The model is stricter than the interface,
  so a test that changes a priority under a waiting request that then
  leaves could fail on a correct design. No test does that now.
- The interface note asks for ``rst_n`` low for at least four cycles
  (DR-25). The reset pulse check (``make check-reset-pulse``, run in CI)
  passes with pulses of four down to one cycle after an initialization,
  and shows ``grant_ready`` rising during the slices' initialization only
  with a pulse that spans no rising edge of ``clk``.
- Traffic after scan shift runs on the slice alone (DR-31, own check
  ``check-scan-exit``), so the top's own flops are not run after shift.
- A stuck-at fault on a clock gate's enable cannot be detected with the
  test enable on ``test_mode`` (DR-32).

Layout and timing
-----------------

- Hold at FF is the tightest figure at both levels (release 1.1: +13.2 ps
  in the slice, +6.9 ps at the top and in flat timing; release 1.2:
  +7.3 ps in the slice and +3.6 ps at the top and in flat timing).
- The slice's ``cand_out_data`` budget has 5.6 ps to spare in
  ``u_slice_4`` at SS in release 1.2 (``make budget-report``), the
  smallest margin of any port group.
- ``header_chain`` sweeps slices 3 and 7, whose requests wait longest.
  A copy of the bench widened to all eight slices ran beside the release
  run, outside the repository: 5,760 bursts, worst 19 cycles on slices 3
  and 7 and 18 on slices 2 and 6 (``runs/release_1_2.rst``). The widened
  sweep is not part of the bench.
- Flat skew at FF read 94.5 ps of the 100 ps allowed in release 1.1
  (78.2 ps in release 1.0), 81.3 ps in the second release run of 1.2 and
  68.5 ps in the third and 68.7 ps in release 1.2.
- Hold buffers. Release 1.1's slice carries 2,400, most of them from a
  single 30 ps margin at global route (``runs/slice_hold_buffers.rst``).
  The second release run of 1.2 carries 710 in the slice and 1,365 at the
  top. The slice ECO's hold repair on the
  extracted layout has run only with its margin raised to 12 ps on a copy
  (``runs/slice_route_15.rst``). The top's (942 in release 1.1) come from the ports' reference register and the
  band-to-spine skew at FF, not from a margin (``runs/top_hold_buffers.rst``).
- A rebuild repeats exactly through global placement and by content
  through the slice's clock tree. The placer's mirroring breaks one tie
  differently from session to session, and the detailed router's eight
  threads part within their first pass from equal inputs, so wiring and the
  ECO's cells differ between rebuilds while the final slacks have agreed
  within 0.1 ps (``runs/rebuild_repeat.rst``). The flow has no part in it,
  and routing on one thread was not tried.
- The slice route stage's restart after GRT-0183 has not been exercised,
  since no run after it hit that error.
- The top's ECO detailed route relies on the H-tree's wires read back from
  DEF with their wide segments drawn, and on the tree's triple-spacing rule
  (``runs/top_eco_2.rst``). ``drt::check_drc`` on a routed database shows
  markers that sign-off does not judge.
- Figures on the macros' paths rest on their typical-only views and are
  estimates.
- Flat skew with the macro clock pins reads 82.5 ps at SS of the 100 ps
  allowed in release 1.2 (83.8 ps in the third release run of 1.2, 74.9 ps
  in the second), and
  read 112.9 ps on the trial ``top_route_20`` before the slice's clock step
  moved sinks across a macro (``runs/slice_route_21.rst``).
- The top's ECO route needed 21 passes of the detailed router for two
  shorts on M6 on the trial ``top_route_20`` (``top-final`` 143 minutes,
  partly beside a CI dry run), 4 passes in the second release run of 1.2
  (``top_build`` 75 minutes), 5 in the third (68 minutes), and in release
  1.2 the ECO route stopped once on DRT-1231, freed one net and routed in
  a new session (``top_build`` 74 minutes).
- The mended update unit added 112.9 um2 of cells to the slice, and the
  slice's own cell-area goal moved from 3,520 to 3,600 um2 with it.

Power
-----

Release 1.1's power work is recorded in ``runs/power_1_1.rst``. The macro
clock gates alone take the slice from 36.81 to 19.90 mW and the top from
308.97 to 173.61 mW. Left for later, each with its figures in that record:

- Clock gates on register groups. The list's entries (1.69 mW a slice with
  their leaf buffers) have no load enable, and the input and chain buffers
  load on decisions that arrive late in the cycle.
- The top's SLVT share (12.59% in release 1.1). ``top_route_16`` maps no
  SLVT in synthesis and reads 0.19%, with its own leakage at TT 14.4 uW
  against 37.2 uW. The earlier trial's 49 congestion passes came from
  pclk's root rule, which release 1.1 shows too.
- The top's own 14.5 mW, of which the clock takes 7.5 mW.

Record
------

``runs/signoff.csv`` holds the placement, slack and routing figures of
``slice_route_24`` and ``top_route_23``, a build of both levels on the
mended flow (80a43d7 and 26702d8), written by sign-off's placement, slack
and routing checks with ``--record`` (``runs/release_1_2_run_3.rst``).
Its bench, power and area figures come from the whole sign-off runs of
``slice_route_20`` and ``top_route_20`` with ``--record``. Release 1.2
passed its record check at both levels against these figures.
