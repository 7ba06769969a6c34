Open items
==========

Pontedera-RQA signs off at both levels in its last release, and no sign-off
item or own check misses on that release's databases. These notes keep what
is still open, each with its figures and the record that holds them. The
README lists them in a line each.

Function and verification
-------------------------

- Mutant survivors that no sequence at the top's ports can show, each with
  its reason in ``doc/verification.rst``: slice 21 and 27 (the sum of a
  same-flow pair with a piggyback in lane 1, which the extractor never
  sends), slice 101, slice 107 and top 27 (a valid hint of priority 0,
  which every receiver takes as no hint, though it breaks the interface
  note's rule for the slice's hint port), slice 102 and top 21 (idle reads
  of a configuration macro whose data nothing uses), top 19 and top 101
  (the bank clear in the second half of initialization). Only a bench at
  the slice's ports could see the first two groups, and sign-off does not
  count one at a release.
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
  in the slice, +6.9 ps at the top and in flat timing).
- Flat skew at FF read 94.5 ps of the 100 ps allowed in release 1.1
  (78.2 ps in release 1.0), since the gated slice's clock insertion is
  later than the top's own registers' (``runs/release_1_1.rst``).
- Hold buffers. Of release 1.0's 2,352 in the slice (2,400 in 1.1), 1,975
  come from the single 30 ps margin at global route, and 1,846 of those
  sit on scan inputs that read within a few picoseconds of extraction
  (``runs/slice_hold_buffers.rst``). Split margins (15 ps between
  registers, 30 ps from the ports) gave 509 in a replay of
  ``slice_route_10``'s route stage, with hold at FF +7.3 ps after
  extraction.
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

Power
-----

Release 1.1's power work is recorded in ``runs/power_1_1.rst``. The macro
clock gates alone take the slice from 36.81 to 19.90 mW and the top from
308.97 to 173.61 mW. Left for later, each with its figures in that record:

- Clock gates on register groups. The list's entries (1.69 mW a slice with
  their leaf buffers) have no load enable, and the input and chain buffers
  load on decisions that arrive late in the cycle.
- The top's SLVT share (12.59% in release 1.1). A trial without SLVT in
  synthesis took it to 0.05% and the top's leakage from 37 to 14 uW, but
  global route then needed 49 of its 50 congestion passes.
- The top's own 14.5 mW, of which the clock takes 7.5 mW.

Record
------

``runs/signoff.csv`` holds the top's cell area, wire length and setup and
hold slack of the release run of 1.1, renewed after it by sign-off's
placement, slack and routing checks with ``--record`` on that run's build
folder (``runs/release_1_1.rst``). Its other figures are those that release
1.1 was judged against: the slice's power from ``slice_route_11`` and wire
length from ``slice_route_12``, the top's power around eight
``slice_route_11`` (173.66 mW, where the release read 173.61 mW) and the
rest from release 1.0.
