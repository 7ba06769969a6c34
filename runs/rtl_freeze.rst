RTL freeze
==========

The RTL is frozen as it stands at commit 798b5aa ("Move the list's pop out
of the link cycle, register the configuration request, set the list to 12
entries"). The layouts of ``slice_route_5`` and ``top_route_6`` stand on
it. The RTL changed once after the freeze, for the three failing cases
below.

What ran on it
--------------

- The bench's twelve runs at both levels, mutants and coverage (in CI).
- Both levels from synthesis to routed database and GDS: the slice in
  ``slice_route_3`` (and again, alone, in ``slice_route_4``), the top with
  eight slice instances in ``top_route_5``.
- ``signoff run`` on both levels, both modes, SS, TT and FF, extracted
  parasitics and 5% OCV (verdicts in the README's targets table).
- The project's own checks on the routed databases of both levels
  (``runs/own_checks.rst``).

None of these runs called for an RTL change: the misses that stand are in
the layout (hold and slew repair, the top's trunk estimate, the supply
sources of the top's IR check) and in the top's synthesis, whose register
names keep sign-off's ``rtl`` check from pairing nine registers of the RTL
(the equivalence check with the synthesized netlist and the gate-level
simulation of the final netlist pass).

From here on, an RTL change needs a failing test or report as its reason,
named in its commit message, and a new record here.

Changes after the freeze
------------------------

A reading of the specification and the interface note after the freeze
found seven cases (DR-17 to DR-23 in the design review). Each was first
made to happen in a directed test on the frozen RTL. Four passed, and only
the documents changed. Three failed, and are the reasons for these changes,
made in one batch:

- ``same_flow_order`` (DR-19) failed: a newer request of a flow passed an
  older one in a chain buffer, and the older one then superseded it with a
  stale figure. In ``rqa_chain_stage`` an arriving candidate whose flow
  matches a buffered one now takes that entry's place.
- ``sweep_share`` (DR-20) failed: re-inserts took every reserved cycle and
  stopped the sweep pointer. In ``rqa_slice_issue`` and ``rqa_sweep`` every
  second reserved cycle now belongs to the pointer, and the specification's
  sweep and re-insert bounds are restated.
- ``beat_pause`` (DR-21) failed: a beat with whole headers was parsed only
  once the next beat arrived. ``rqa_extractor`` now loads such a beat
  alone, parses it up to the first header that crosses into the next beat,
  and loads it again when that beat is in.

After the change the bench passes at both levels, and mutants and coverage
pass their bars at both levels (``signoff run --only
lock,design,bench,mutants,coverage``). The slice has not been laid out on
the changed RTL: its first build stopped in repair at global route on
GRT-0183 (a heap underflow of the router on a plain signal net), and the
top has not been rebuilt. Neither level's timing on the changed RTL is
known beyond the slice's clock tree stage (setup +5.2 ps, hold +7.1 ps at
SS after repair there).
