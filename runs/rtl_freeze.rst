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

Changes for the defects found at the ports
------------------------------------------

Testing both levels at their ports against the interface note found five
defects, each with an input that the documents allow. Every case got a
test first, which failed on the RTL of bd27712 and passes after the change.

=========================  ===========================================  =========================================
test                       on bd27712                                   after the change
=========================  ===========================================  =========================================
``waiting_records``        two waiting queue depths of 0xA81 and a      1700 then 1701, both count 1
                           grant of 300: 700, then 2000, then 2001,
                           each count 1
``credit_wait``            a record held in the hub for credit while    ``burst_ready`` is low while the hub
                           ``burst_ready`` stayed high, passed by its   holds the record (2 ready cycles behind
                           grant after 41 ready cycles: 1000, count 1   the beat), and the order check holds
``config_wait_grant``      a grant beside a waiting APB access issued   700, count 1, in all eight slices
                           alone: 1000, count 1, in all eight slices
``slice_ports``            at a lone slice's ports, a queue depth of    700, 0 and 0, and type 0
                           1000 with a grant of 300 in one cycle gave
                           1000; 500 then a piggyback of 20 gave type
                           1 (11 errors)
``apb_main_reset``,        ``apb_pready`` 29.7 ns after the fall of     every access completes after the
``apb_reset_sweep``        ``rst_n``, during the initialization, and    initialization and a write is there
                           the write lost; 28 of 150 accesses of the    afterwards
                           sweep completed before the initialization
``dropped_zero``,          a queue depth of zero dropped at a full      a request of 0 bytes, type 1
``dropped_credit``,        list, a piggyback absorbed by credit and a
``emptied_request``        request emptied by a grant left the
                           scheduler with 100 bytes
=========================  ===========================================  =========================================

The causes and changes:

- A grant issued with the oldest waiting record of its flow only, and alone
  when a waiting APB access held the record's configuration macro or when
  its record sat in the input registers. ``rqa_slice_input`` and
  ``rqa_slice_issue`` now fold such a grant into the youngest waiting
  record of its flow (bytes less the grant, the record's grant count plus
  one), and ``rqa_bank_pipe`` advances ``N`` by that count. Two records of
  one cycle keep the later record's type, with the replace kind carried
  apart.
- The hub held a record for credit while ``burst_ready`` stayed high, so a
  grant could pass it after any number of ready cycles. ``rqa_hub`` now
  tells ``rqa_extractor`` of the hold, and ``burst_ready`` is low while it
  lasts. An assertion in the extractor checks the 24-ready-cycle order in
  every run.
- Nothing told the ``pclk`` side of a main reset, so an acknowledge raised
  before it completed an access that the initialization then undid.
  ``rqa_top`` brings ``rst_n`` into ``pclk`` through a reset synchronizer,
  and ``rqa_apb_slave`` withholds ``apb_pready`` and keeps the access
  requested while it is seen. ``rqa_apb_target``'s response word has no
  reset.
- A sweep inserted only flows with outstanding bytes, and a grant that
  emptied a waiting request deleted it. ``rqa_flow_flags`` now sets every
  ``reported`` flag at reset, and ``rqa_cand_list`` inserts any unlisted
  flow with ``reported`` clear and keeps an emptied request in its place.

The response word of the APB target must not move while ``pclk`` can
sample the acknowledge, through a reset too. Zero-delay simulation changes
every bit of ``u_sync_response`` on one edge, so no bench run can show a
torn word. This part rests on the RTL's structure, read for this change:
the word is loaded only while the main side executes an access, which
starts only after the slave has seen the previous acknowledge low, and a
main reset clears the acknowledge but leaves the word, while the slave
takes no acknowledge until two ``pclk`` edges after ``rst_n`` rises. The
written reason of the response crossing in the top's sign-off
configuration says the same, and sign-off's crossing check tests the
synchronizer's structure but not that the data stays still.

Change for the latency behind header chains
-------------------------------------------

The extractor took at most two headers a cycle and held a beat that starts
three for a second cycle, while its input buffer kept taking beats, so a
queue-depth frame behind a chain of 6-byte headers reached ``req_data`` 21
cycles after its beat on slices 3 and 7 (DR-34). ``rqa_extractor`` now has
a third header slot with its own HCS check and fills the two record lanes
in byte order from the three slots (9d844f9, e7d3e05). The review of the
mend is in the design review, DR-39 to DR-41.

=========================  ===========================================  =========================================
test                       on 9d22673                                   after the change
=========================  ===========================================  =========================================
``header_chain``           fails: 106 of 1,440 bursts take 21 cycles    passes: at most 19 cycles
all twelve bench runs      pass                                         pass
=========================  ===========================================  =========================================
