RTL freeze
==========

The RTL is frozen as it stands at commit 798b5aa ("Move the list's pop out
of the link cycle, register the configuration request, set the list to 12
entries"). ``git diff 798b5aa -- rtl/ design.json designs/`` is empty at
the commit that carries this record.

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
