Verification
============

The top-level testbench ``rqa_tb`` drives the block at the ports of
``rqa_top``. It is written from the specification and the interface note,
and checks every request on ``req_data`` against the reference model
(``rqa_model``), which keeps every order of records and grants that the
interface allows. A scheduler model takes the requests and returns grants.
The hardened slice has no bench of its own. Sign-off tests it where it
stands, in all eight copies, through the top's bench, and ``rqa_tb`` holds a
ninth copy that the test ``slice_ports`` drives at the slice's own ports
with what the hub never sends: a piggyback in lane 1, and records and grants
of one flow placed to the cycle. That test checks the copy's candidates by
hand.

Runs
----

Sign-off allows twelve bench runs, so a run may chain several tests with a
main reset between them. Each test prints what it measured, and a run passes
when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run (``+test=``)
     - what it covers
   * - ``workload``
     - sustained traffic, the throughput figures and the activity for power
   * - ``latency,beat_pause,waiting_records,header_chain``
     - one isolated request per slice, the latency figure, a source pause
       after whole headers, a grant after two waiting records of its flow,
       and the latency of queue depths behind chains of 6-byte headers on
       slices 3 and 7, in each phase of the reserved cycle
   * - ``main_reset,reserved_phase``
     - main reset alone in mid-traffic, first access after it, grants during
       the bank clear, the reserved sweep cycles
   * - ``apb_reset,apb_main_reset,apb_reset_sweep``
     - APB reset alone, abandoned and first accesses, and a main reset that
       falls 0 to 80 ns into a write, a read or the second of two
       back-to-back accesses, once also during the initialization
   * - ``headers,slice_ports,wide_counter``
     - header chains across beats, HCS errors, truncation, stray beats, a
       second slice driven at its own ports (records and grants of one
       flow in one cycle, a piggyback in lane 1, merges and folds), and
       33,000 grants so that ``GRANT_COUNT`` reads with bit 15 set
   * - ``west_column,same_flow_order``
     - one column at one request a cycle, same-flow order in a chain buffer
   * - ``priority,hint_cand_out``
     - priority order through the chain and merge, the hint of a held
       ``cand_out``
   * - ``grant_run,grant_beside_request,youngest_record,credit_wait``
     - grant runs on one bank, full input buffers, grants that take a record
       out of turn from any place of the buffer, a grant after a record that
       waited in the hub for credit with no beat behind it
   * - ``config_access,config_wait_grant``
     - APB access to the configuration words under load, a grant that finds
       its record's configuration macro held by a waiting APB access
   * - ``burst_limit,sweep_share,clipped_to_zero,grant_after_insert``
     - clipped requests and their grants, the sweep under clipped traffic,
       a clipped request granted to zero, a grant in the cycle after its
       flow's insert
   * - ``grant_count,lane_places,reused_entry``
     - applied-grant counts, grants in flight, remainders, in every slice
       two records of one beat that land at each place of the input buffer
       from 1 to 7, and lane-1 records entering places that still hold a
       folded grant's count
   * - ``list_overflow,tie_order,dropped_zero,dropped_credit,emptied_request``
     - full lists, recovery by the sweep, ties between slices and columns,
       records of zero bytes dropped at a full list (queue depth, absorbed
       piggyback) and a grant that empties a waiting request

Order of records and grants
---------------------------

The bench cannot see inside the design, so the order rule of the interface
note (Demand arithmetic) is checked by an assertion in the extractor. In
simulation each record carries the number of cycles with ``burst_ready``
high up to the beat that holds its last byte, through the extractor and the
hub. The assertion fails when a grant accepted 24 or more such cycles after
that beat can reach the record's slice first, with the offsets given in the
specification (Hub and credits). A record is taken to leave the hub in the
next cycle with ``record_ready`` high, which is never earlier than it
really leaves. Its registers drive nothing, and synthesis removes them.

``credit_wait`` holds records in the hub for credit behind a grant run,
with no beat after them, and grants the last record's flow 42 cycles after
its beat. The test checks the model's order and, when 24 or more ready
cycles lie between the beat and the grant, that the flow's first request
after the grant carries 700 bytes.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the bench must catch 85% and 70% of them. The figures below
come from ``signoff run --only lock,design,bench,mutants,coverage``; the
rows 1.0 from release 1.0's bench (``runs/bench_mutants.rst``).

==================  ==================  ==================  ===================
level               mutants, all        mutants, control    lines and branches
==================  ==================  ==================  ===================
slice, 1.0          27 of 30 (90%)      14 of 20 (70%)      100% and 99.4%
top, 1.0            27 of 30 (90%)      19 of 20 (95%)      99.8% and 99.3%
slice, 1.1          28 of 30 (93.3%)    17 of 20 (85%)      100% and 99.4%
top, 1.1            27 of 30 (90%)      19 of 20 (95%)      99.8% and 99.3%
slice, port mends   30 of 30 (100%)     18 of 20 (90%)      100% and 100%
top, port mends     26 of 30 (86.7%)    16 of 20 (80%)      99.8% and 99.5%
slice, 092c2ec      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, 092c2ec        27 of 30 (90%)      16 of 20 (80%)      99.8% and 99.5%
slice, a57b740      30 of 30 (100%)     19 of 20 (95%)      not run
top, a57b740        27 of 30 (90%)      17 of 20 (85%)      not run
slice, c5565d9      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, c5565d9        27 of 30 (90%)      16 of 20 (80%)      99.8% and 99.5%
slice, 5338925      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, 826ca76        27 of 30 (90%)      17 of 20 (85%)      99.8% and 99.6%
slice, cc145a2      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, cc145a2        27 of 30 (90%)      17 of 20 (85%)      99.8% and 99.6%
slice, 7bd7d5d      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, 7bd7d5d        27 of 30 (90%)      17 of 20 (85%)      99.8% and 99.6%
slice, c27782b      30 of 30 (100%)     19 of 20 (95%)      100% and 100%
top, c27782b        27 of 30 (90%)      17 of 20 (85%)      99.8% and 99.6%
==================  ==================  ==================  ===================

The rows 1.1 come from the same command on the RTL with the macro clock
gates (9f10ade). The rows of the port mends come from it on 2466ad3, whose
RTL and bench carry every mend of the defects found at the ports. The
changed RTL moved the draw at both levels. The rows 092c2ec come from the
same checks in a dry run of CI (``.ci/run``) on that commit, with the
same draw and the tests written since for its survivors. The rows a57b740
add ``reused_entry`` and come from ``signoff run signoff/NAME.toml -j 2
--only design,bench,mutants``, without coverage, on the same RTL and draw.
The slice's verdicts are those of its row 092c2ec, one by one. The rows c5565d9
come from the sign-off of the first release run of 1.2
(``runs/release_1_2_run_1.rst``), whose bench predates ``reused_entry``.
The slice's row 5338925 comes from the whole sign-off of
``slice_route_20`` (list depth 8, three-slot extractor, ``header_chain``),
and the top's row 826ca76 from a dry run of CI on that commit, whose RTL and
bench are those of 5338925. The rows cc145a2 come from the sign-off of the
second release run of 1.2 (``runs/release_1_2_run_2.rst``), on the same
RTL and bench, and the rows 7bd7d5d from the sign-off of the third
release run of 1.2 (``runs/release_1_2_run_3.rst``), again on the same RTL
and bench, and the rows c27782b from the sign-off of release 1.2
(``runs/release_1_2.rst``), on the same RTL and bench. The draw kept its numbers at both levels, and the survivors
are those listed below.

The tests ``youngest_record``, ``raised_tie``, ``hint_new_head`` and
``stalled_load`` were written for the slice's survivors 29, 91, 90 and 92
of release 1.0, and each was seen to fail with its mutant on. The cases of
``slice_ports`` with a full buffer, a leaving entry beside two records and
a grant that issues while the head waits were written for the slice's
survivors 27, 96 and 104 of an earlier draw on the mended RTL, and each was seen to fail
with an equal edit of the RTL. The test ``wide_counter`` was written for
the top's survivor 17 of the draw of the port mends (bit 15 of a status
read stuck at 0), which no other run reaches, since no counter passes
32,768 elsewhere and the ``ID`` value has bit 15 clear. It was seen to fail
with that edit. ``wide_counter`` and the idle hint check catch top 17 and
slice 105 in the rows 092c2ec.

The test ``lane_places`` was written for the top's survivors 95 and 110 of
that draw. It fails with hand edits made in its one copy of the slice (the
count of a lane-1 record set to 1 in ``u_slice_0``, or no lane-1 write at
place 2 in ``u_slice_4``), but sign-off's own mutants survive it in the rows
092c2ec. Sign-off's mutated netlist shows why. Both mutants change only the write
enables of the input buffer's ``entry_count_q``, and the flow, bytes and type
of the entry are written as before:

* Mutant 110 clears ``write_second[2]`` of ``u_slice_4`` only in the enable
  of the last branch, which keeps the count of a place that nothing writes.
  When a lane-1 record enters place 2 in a cycle without a take, both
  writes are then enabled and the later one wins, so the record keeps the
  count left in the place instead of its own grant count. A place keeps the
  count of its last record, and an empty place copies the count of the
  place behind it whenever the head leaves. In ``lane_places`` every place
  held a count of 0 and no grant came beside a lane-1 record, so the count
  came out right.
* Mutant 95 holds the close-up enable of place 0 of ``u_slice_0`` high
  whenever ``write_first[0]`` is low. Where the place keeps its count, the
  last branch still wins, so the only change is in a cycle with
  ``write_second[0]`` high, which needs a take with an empty buffer or a
  fill of 15. A take needs the head or a matching entry, and the credits
  keep the fill at 8 or less (the input buffer's assertion), so no input
  reaches that cycle. Sign-off's proof on the whole top did not finish in
  its time, so it lists 95 as a survivor.

The test ``reused_entry`` fills each slice's buffer behind a grant run,
folds a grant into the youngest of two waiting records of one flow in place
7 and lets the buffer drain, which leaves a count of 1 in every place. The
next two fills put lane-1 records on the odd and then on the even places,
and each of them must leave with count 0. With it chained into
``grant_count,lane_places``, ``signoff run signoff/rqa_top.toml -j 2 --only
design,bench,mutants`` on the same draw catches 110 in that run (flow 2530
of slice 4 leaves with count 1). Every other verdict is that of the top's row
092c2ec, and 95 survives. A copy of the bench with a probe, which the project
does not keep, counted no cycle with ``write_second[0]`` high in any slice
over all twelve runs. All twelve runs take 16.5 s together on RTL.

Survivors
---------

A survivor is a mutant that no run catches. Each one left at either level
is listed here with what it changes and why no sequence at the top's ports
shows it. Mutant numbers are those of sign-off's default draw at each
level in the rows of the port mends. At the top, a slice mutant lies in one copy of the
slice under ``rqa_top``, so the lone slice of ``slice_ports`` does not see
it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 28 40

   * - mutants
     - place
     - effect
     - why no port shows it
   * - slice 105, top 27
     - ``rqa_chain_stage``, ``local_valid`` (top 27 in ``u_slice_2``)
     - ``cand_out_hint_valid`` is high while nothing waits in or behind the
       slice
     - The hint's priority register is unchanged, and while nothing waits
       it holds 0. Both receivers, the next chain stage and the merge, take
       an invalid hint as priority 0, so they see the same number in every
       cycle, and the order and timing of ``req_data`` do not change. The
       mutants break the interface note's rule for the slice's hint port.
       The bench checks that rule on the lone slice whenever it is idle,
       which catches slice 105, but top 27 lies in a copy under the top,
       where the bench cannot look.
   * - slice 109, top 21
     - ``rqa_cfg_port``, ``read_here`` of macro 0, and ``ce_in`` of macro 1
       in ``u_slice_2``
     - a configuration macro is read in every idle cycle
     - A write still needs ``write``, so no word changes. Read data is taken
       only in the cycle after its own read (the list's insert stage and
       the APB response register), and an idle read changes the macro's
       output only in the cycle after that. Since release 1.1 the macro
       sees a clock edge only where its gate opens, which makes the idle
       reads rarer but changes nothing else.
   * - top 19, top 105
     - ``rqa_slice_init``, ``bank_clear`` in ``u_slice_7`` and
       ``u_slice_5``
     - the slice clears its banks in the second half of initialization
     - The clear still writes zero to all 128 words of every bank (the word
       address is the count's low seven bits) and ends in the cycle in
       which ``init_done`` rises. No operation, sweep read or APB access
       reaches a slice before ``init_done``, and the top opens its ports
       four cycles later, so every read still finds a cleared word.
   * - top 17
     - ``rqa_apb_target``, bit 15 of a register read's value
     - a status or identification register reads with bit 15 clear
     - Caught by ``wide_counter``, which reads ``GRANT_COUNT`` above
       32,768 (rows 092c2ec).
   * - top 109
     - ``rqa_extractor``, ``burst_ready_q`` in the input buffer's load
       enable
     - a beat waiting at the port is written into the input buffer entry
       that the write pointer names, also while ``burst_ready`` is low
     - The entry is free unless the buffer is full, and a full buffer
       nearly always loads its head into the window in the same cycle. The
       head is overwritten before it is read only when the buffer stays full
       for two cycles. Since the extractor parses every beat in one cycle,
       that needs the parse to stall behind its output while the buffer is
       full, as when the hub holds records for credit. No run reaches that,
       and no argument shows that the ports cannot, so this survivor stays
       open.
   * - top 95
     - ``rqa_slice_input``, the close-up enable of ``entry_count_q`` at
       place 0 (``u_slice_0``)
     - a lane-1 record written into place 0 would take the count of place 1
     - A lane-1 record enters place 0 only with a take from an empty
       buffer or with a fill of 15. A take needs a waiting entry, and the
       credits keep the fill at 8 or less, so the mutant changes no output.
       ``reused_entry`` puts lane-1 records on places 1 to 7.
   * - top 110
     - ``rqa_slice_input``, ``write_second[2]`` in the enable that keeps the
       count of place 2 (``u_slice_4``)
     - a lane-1 record entering place 2 without a take keeps the count left
       there by an earlier record
     - Caught by ``reused_entry``, which leaves a count of 1 in every place
       before the lane-1 records enter.
