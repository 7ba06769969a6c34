Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. After RTL freeze
the specification and the interface note were read again for cases that
they leave open, and each case found was first made to happen in a
directed test. The tables keep each finding, what we changed, and the test
or run that covers it. Test names are the tests (``+test=NAME``) of
``rqa_tb``. A bench run may chain several tests with a main reset between
them (``+test=grant_run,grant_beside_request``), because the sign-off bench
allows twelve runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With every slice port registered, each chain hop took two cycles, so a
       record for the south-most slice needed 22 to 23 cycles against the
       20-cycle limit.
     - The arriving candidate is compared in the link cycle and bypasses the
       empty buffer, and spine registers are shared by row pairs. The budget
       is 17 cycles.
     - ``latency``, one isolated request per slice, prints
       ``FIGURE request_latency_cycles`` (limit 20).
   * - DR-2
     - high
     - ``cand_out_ready`` registered again at the sender made ready two edges
       late, so the two-entry buffer overflowed and lost a candidate, or a
       column fell to half a request per cycle.
     - ``cand_in_ready`` leaves a register in the receiver and drives the
       sender's load enable directly.
     - ``west_column``: demand only in slices 1 to 3, ``req_ready`` high,
       one request per cycle, and every reported demand reaches
       ``req_data``.
   * - DR-3
     - high
     - A low-priority candidate at the head of a FIFO buffer lost to the
       local head every cycle and blocked a better candidate behind it.
     - The stage compares both buffered candidates, the arriving one and its
       own head, and takes the best.
     - ``priority``: low then high priority from slice 3 under steady
       medium traffic in slice 2, the high one leaves within 32 cycles.
   * - DR-4
     - high
     - Banks hold unknown words after reset, so the sweep offered them as
       demand, and a grant taken in the top's first cycles reached slice 0
       before its reset ended.
     - Each slice clears its banks after reset and reports ``init_done``.
       The top keeps its ports closed and ``grant_ready`` low until all
       eight report.
     - ``main_reset`` and the four-state reset simulation
       (``make check-reset``).
   * - DR-5
     - high
     - With grants always first, a run of grants to one bank blocked every
       request for that bank, credits ran out and ``burst_ready`` fell for
       about 100 cycles.
     - Kept grants first, because a grant cannot wait (see DR-11). Requests
       to the busy bank wait in the credit-controlled input buffer, and the
       specification bounds the recovery of ``burst_ready`` at 40 cycles
       after the run. No grant can be lost.
     - ``grant_run``: 100 grants to one bank with competing requests.
   * - DR-6
     - medium-high
     - APB could use a configuration macro only in a cycle with no read, so
       a sustained request stream held ``apb_pready`` low with no bound.
     - An APB access goes ahead of sweep reads always and ahead of a
       request once it has waited one cycle.
     - ``config_access``: APB accesses during a request stream to the same
       macro, with an assertion on the completion time.
   * - DR-7
     - medium-high
     - A clipped request was offered by the sweep on every pass before its
       grant, and after the grant the remainder waited for the sweep.
     - A clipped request covers its flow until its grant is applied, and
       that grant re-inserts the flow if bytes remain.
     - ``burst_limit``: burst limits below demand, each chunk requested once, the
       remainder after each grant.
   * - DR-8
     - medium
     - An absolute request read while a grant was in flight reported the
       bytes before the grant, so the scheduler granted them twice.
     - Each request carries the flow's applied-grant count.
     - ``grant_count``: a request read inside the grant's flight window.
   * - DR-9
     - medium
     - The link from slices 0 and 4 to the merge hung on the north band's
       branch and shared nothing of the tree, so OCV took about 55 ps of
       hold margin.
     - The merge and the flops on that link hang on the row 0 branch, and
       ``cand_out_ready`` is under the slice's hold budget.
     - Flat timing at SS and FF with every chain link and the merge link
       listed (``make flat-timing``), and the tap report
       (``make top-tap-report``).
   * - DR-10
     - medium
     - The outline and cell count were sized on the synthesized netlist,
       so scan flops, taps and repair pushed a 62 um slice to 56.5% placed
       and 59 to 65% final, and hold on the macro inputs needed about 2,000
       buffers.
     - The outline is sized from placed figures with scan flops and taps in
       (about 68 um wide). Macros are clocked a little early and delay cells
       cover the rest.
     - Placed utilization and cell-count checks (``make slice-check``,
       ``make count-cells``), and the hold-buffer share check
       (``make check-shares-slice``, ``make check-shares-top``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - high
     - With conflicts alternating, a grant per cycle to one bank sent every
       second grant to the grant queue, which drained only in cycles with a
       free bank and overflowed after about 32 cycles. A lost grant leaves
       the flow's bytes and count wrong for good.
     - A grant always takes its bank, and the conflicting request waits in
       the input buffer under credit control. The grant queue is gone.
     - ``grant_run``.
   * - DR-12
     - high
     - A 3-bit applied-grant count wrapped after eight grants applied while
       the flow waited in the list, so the scheduler read the count as zero
       and stranded the rest of the demand.
     - The count is 8 bits and takes the place of the age in the request
       word, the candidate carries it, and the scheduler keeps fewer than
       256 grants of a flow unacknowledged.
     - ``grant_count``: eight grants to one waiting flow, count and bytes
       checked.
   * - DR-13
     - high
     - No rule said whether a queue-depth request adds to the demand or
       replaces it, nor what two request types of one cycle give, so RTL,
       model and scheduler could each differ and over-grant.
     - The interface note gives the update of each request type on a signed
       net demand, with credit taken first by a piggyback and dropped by a
       queue depth, and the combined result of each pair.
     - ``headers`` and ``workload`` with the scoreboard on every request;
       the combine rules in ``grant_count``.
   * - DR-14
     - high
     - A request every cycle took the list's only insert port, so a grant's
       re-insert and the sweep never got it and recovery had no bound.
     - Grant re-inserts go through the sweep's queue, a request and a sweep
       read never reach the list in one cycle, and the sweep goes ahead of
       requests in one cycle of four.
     - ``list_overflow``: more flows than the list holds under steady traffic,
       all recovered within the sweep bound.
   * - DR-15
     - high
     - Two low-priority candidates in a chain buffer, both losing to the
       local head, blocked a high-priority request in the sender with no
       end.
     - Each link carries the best priority waiting behind it, and a full
       buffer competes at that priority.
     - ``priority`` with three low-priority requests ahead of the high
       one.
   * - DR-16
     - medium-high
     - Bursts were accepted once the banks were clear while the
       configuration macros still held random words, so a limit of zero
       clipped a request to nothing and stranded it.
     - Initialization also writes every configuration word to its default
       (no limit, priority 0), a main reset restores the defaults, and a
       limit of zero means no limit.
     - ``main_reset``: a burst for an unprogrammed flow right after
       initialization.

Reading of the specification after freeze
-----------------------------------------

These cases were found by reading the specification and the interface note
against the frozen RTL. DR-17, DR-18, DR-22 and DR-23 pass on the frozen
RTL, so only the documents changed. DR-19 to DR-21 fail on it and are the
reasons for the RTL changes after freeze in the freeze record.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - medium
     - The specification let a grant that takes a waiting record out of turn
       issue beside the head request (or a sweep read in the reserved
       cycle), so both would read configuration macro 0 and need the list's
       one insert port, and one new flow would be lost or listed with the
       other's priority and limit.
     - None in the RTL: the issue stage already counts a grant with its
       record as the cycle's request operation, and the head request and
       the sweep wait. The specification now says so.
     - ``grant_beside_request``: four rounds in slice 0, one of them in the
       reserved cycle, with flows 0x004 and 0x005 of different limits; both
       requested within 20 cycles of the grant with their own figures.
   * - DR-18
     - medium
     - With the hint leaving out the sender's ``cand_out``, a full buffer of
       priority-1 candidates in slice 1 would lose to a stream of priority-5
       list heads every cycle while a priority-7 candidate waited in slice
       2's ``cand_out``.
     - None in the RTL: the hint already covers a valid ``cand_out``. The
       specification now says so and why.
     - ``hint_cand_out``: the priority-7 request leaves within 32 cycles of
       ``req_ready`` rising.
   * - DR-19
     - high
     - A newer request of a flow could pass an older one in a chain buffer
       when APB had raised its priority or their stamps lay more than 8,192
       cycles apart. The older one then superseded it with a stale figure,
       and ``reported`` stopped further requests, so 2,000 bytes were
       stranded in the test.
     - An arriving candidate whose flow matches a buffered one takes that
       entry's place and does not compete in that cycle, so the buffer never
       holds two requests of one flow and one flow's requests leave in list
       order.
     - ``same_flow_order``: both variants, only the 5,000-byte request
       leaves.
   * - DR-20
     - high
     - Under full load in slice 2, grants re-inserted clipped flows faster
       than one in four cycles, so the re-insert queue never emptied, took
       every reserved cycle and stopped the pointer. Flows that the full
       queue had to drop were never found.
     - Every second reserved cycle belongs to the pointer. The sweep bound
       under load is now 4,096 cycles and the re-insert bound 40 cycles.
     - ``sweep_share``: victims left to the pointer are requested within two
       pointer passes while the queue stays full; ``burst_limit`` with the
       new re-insert bound.
   * - DR-21
     - high
     - A beat was parsed only once the next one was in, so when the source
       paused for 40 cycles after a beat with whole headers, its requests
       left about 58 cycles after the beat, and a grant accepted in the pause
       was applied before the record, against the record-first rule.
     - A beat whose successor is not in is loaded alone and parsed up to the
       first header that crosses into the successor, and loaded again once
       the successor is in.
     - ``beat_pause``: whole, second and third headers of a paused beat, the
       latency limit and a grant 30 cycles after the beat.
   * - DR-22
     - low
     - The interface note left the order free between requests of equal
       priority and stamp, while the chain gives such a tie to the buffered
       candidate and the merge to the west column, so a list head that won
       the tie would pass every test.
     - None in the RTL: the interface note now states the chain's rule as
       seen at the port.
     - ``tie_order``: slice-3 and slice-1 requests of one stamp, the
       slice-3 one in the older and in the newer buffer slot, and in the
       older slot with the buffer full, 16 trials each.
   * - DR-23
     - low
     - Neither document said which cycle of four is the reserved one, so
       a reserved cycle moved by one would pass every test.
     - None in the RTL: both documents now give the reserved cycles from
       ``init_done`` and, at the ports, from the rise of ``grant_ready``.
     - ``reserved_phase``: slice 0 kept busy with records, ``req_valid``
       low in exactly the cycles that the reserved ones predict.

Review of the macro clock gates
-------------------------------

Release 1.1 puts every macro clock pin behind a clock gate of its own, which
changes the clocking plan, so the changed specification was reviewed in the
same way by one reviewer who had no part in the change and read only the
requirements and the specification. The reviewer worked a gated cycle before
a forwarded write, APB accesses in gated cycles, reset and the first cycles
after it, scan shift and the change back, and the enables' setup at SS and
hold at FF. The assertions in ``rqa_bank_ram`` and ``rqa_cfg_ram`` check
in every bench run at both levels, from the slice's first reset on, that a
macro's own enable is never high while its gate's enable is low.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-24
     - high
     - The enable table named one sweep flow while the sweep has two
       sources. If the pointer, in its own reserved cycle, were blocked by
       a grant to its bank and the queue's head took the cycle instead, that
       head's bank and macro would be read with their gates shut.
     - None in the RTL: the sweep offers one flow a cycle, chosen from
       registers at the start of the cycle, and waits when that flow cannot
       issue. The specification's sweep section now says so.
     - The assertions in ``rqa_bank_ram`` and ``rqa_cfg_ram`` in every run
       at both levels. No directed test makes this exact case.
   * - DR-25
     - high
     - A main reset shorter than three cycles lets the top sample the init
       done of slices that have not yet seen the reset, so ``grant_ready``
       can rise for a few cycles during their initialization and those
       grants are lost. This predates the gates.
     - None in the RTL: the interface note now requires ``rst_n`` low for at
       least four cycles of a running ``clk``.
     - ``main_reset`` holds ``rst_n`` for 12 and 20 cycles. The reset pulse
       check (``make check-reset-pulse``, ``tb/reset_pulse_tb.sv``) pulls
       ``rst_n`` low for four cycles after an initialization and passes; so
       do pulses of three, two and one cycle. A pulse that spans no rising
       edge of ``clk`` shows the loss (``grant_ready`` high 6 cycles after the
       release, then low through the slices' initialization), so the finding
       holds for pulses shorter than one cycle, not three.
   * - DR-26
     - medium
     - The wrapper assertions were checked from time zero, before the
       slice has seen its reset. In the four-state reset simulation their
       enables are unknown then, and the assertions of all 48 macros
       fired before the reset arrived.
     - Each wrapper takes the slice's reset, and its assertion waits for
       the first one, as the other assertions of the design do. Each gate
       enable covers the macro's own enable for every state of the
       registers behind them, so the check also holds during shift.
     - The four-state reset check (``make check-reset``) and every bench
       run at both levels.
   * - DR-27
     - low
     - "From the cycle after its capture" could be read as starting one
       cycle after an APB access can first be performed.
     - The specification now says that the gate opens in every cycle from
       the first one in which the access can be performed.
     - ``config_access``, with the assertion in ``rqa_cfg_ram``.
   * - DR-28
     - low
     - The text said the read gates stay shut until ``init_done``, while the
       table showed that condition on the head's term only.
     - The table now puts ``init_done`` on every read term, as the RTL does
       (``grant_valid`` and ``sweep_valid`` carry it).
     - ``main_reset`` and ``reserved_phase``, with the assertions.
   * - DR-29
     - low
     - The banks were described as having one clock, while the gates act
       on ``rclk`` and ``wclk`` apart.
     - The specification names both pins and says that the word returned
       on a read of the word being written is never used.
     - ``grant_run``, whose grants to one flow forward in every cycle.
   * - DR-30
     - low
     - The estimate of idle reads held only for load spread over the slices,
       and a lone grant opens a configuration gate that it does not use.
     - The power section gives the gate-open rates measured on the
       workload, and the sign-off power of the release counts them.
     - Sign-off ``power`` on the workload, and the flow's power report.
   * - DR-31
     - low
     - The exit from scan shift was not specified.
     - The specification states that a main reset follows scan, whose
       initialization clears every demand and configuration word.
     - The scan shift check of both levels. At the slice, the scan exit
       check (``make check-scan-exit``) leaves shift with opposite flop
       contents in two copies of the final netlist, which then answer alike
       after a four-cycle main reset and the initialization, under the same
       traffic and a readout of every configuration and demand word. The
       top's own flops and the APB bridge are not run after shift.
   * - DR-32
     - low
     - With the gates' test enable on ``test_mode``, every gate is open in
       capture, so a stuck-at fault on a gate enable cannot be detected.
     - None: the requirements set no fault-coverage target, and the
       flow-flag gates are built the same way.
     - Not covered.
   * - DR-33
     - low
     - The slice height's derivation gave 514 rows as the least that hold the
       bank column, which needs 511.
     - The derivation now gives the 511 rows and why the core takes 514.
     - The floorplan check (``make slice-check``).

Review of the port mends
------------------------

The mends of the defects found at the ports change the slice update unit
(grants fold into waiting records), the hub's flow control (``burst_ready``
is low while the hub holds a record for credit), the APB bridge (the main
reset is seen on ``pclk``) and the candidate list (zero-byte requests are
made again). One reviewer who had no part in the mends read the
requirements, the documents and the RTL after the mends were written, and
worked cases through them in simulation: random traffic at a lone slice's
ports against a reference that applies events in arrival order, dense
bursts with grants against the 24-cycle order assertion, main resets at
every phase of an APB access, and races of a pop, a sweep and a dropped
request of one flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-34
     - high
     - One burst of twelve 6-byte headers and a queue-depth frame for slice
       7 in its sixth beat, on an idle block: three beats start three
       headers each, their second parse cycles are absorbed by the input
       buffer, and the record's request reaches ``req_data`` 21 cycles after
       its beat. The same happens before the mends.
     - The extractor parses every header that starts in a beat in one
       cycle (see the review of the latency mend below).
     - ``header_chain``: chains of 0 to 14 headers on slices 3 and 7 at
       every pointer and reserved-cycle phase.
   * - DR-35
     - medium
     - ``rst_n`` falls just before the ``pclk`` edge at which the master
       samples a high ``apb_pready``. The slave withdraws it at once, so it
       can change inside the master's setup window.
     - None in the RTL: the withdrawal keeps every access that a main reset
       meets from completing before the initialization. The interface note
       states the asynchronous fall.
     - ``apb_reset_sweep`` for the outcome. The sampling hazard is not
       simulated.
   * - DR-36
     - low
     - Grants of 4,194,303 and 3,000,000 bytes fold into a waiting
       piggyback of 100,000. The fold clamps the entry at -4,194,303, so the
       demand ends 3,000,000 bytes higher than with the events applied one
       after the other, although no value in that order is clamped.
     - The interface note's combining rule names the case.
     - Not covered by a bench run.
   * - DR-37
     - low
     - The interface note's hazard table said that every grant of a run to
       one bank is applied in the cycle it reaches its slice, while a grant
       now folds into a waiting record of its flow.
     - The table names the fold.
     - ``waiting_records`` and ``slice_ports``.
   * - DR-38
     - low
     - The bench accepted APB accesses of up to nine ``pclk`` cycles, while
       the interface note gives seven.
     - The bench bound is seven.
     - ``config_access``.

Review of the latency mend
--------------------------

The extractor took at most two headers a cycle and held a beat that starts
three for a second cycle while its input buffer kept taking beats (DR-34).
The mend parses every header of a beat in one cycle: a third header slot
with its own HCS check, and the two record lanes filled in byte order from
the three slots. It rests on two facts of the burst format. A header is at
least 6 bytes long, so a beat starts at most three, the third at byte 12
or later. Of three, at most two are 8 bytes long, and only those make
records. One reviewer who had no part in the mend read the requirements,
the documents and the RTL of the first version (9d844f9), and worked cases
through it in simulation: the DR-34 burst and chains of up to thirty
headers, every combination of record-making slots, HCS failures and
truncation in each slot, source pauses with the first, second or third
header crossing into the next beat, and grants 14 to 31 cycles after a
dense chain against the 24-cycle order rule. No functional fault was
found. The version laid out (e7d3e05) reads the third slot from the four
places that a third header can start at, and finds a crossing third header
with the existing third-header table, which the reviewer showed to match
the decode that it replaces.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-39
     - medium
     - The specification's latency budget, the DR-34 row, the open items,
       the README and the survivor note of top 109 still described the
       second parse cycle.
     - Each states the mended design and the figure measured after it.
     - Reading.
   * - DR-40
     - medium
     - No bench run built the DR-34 burst, so nothing guarded the mend.
     - A bench test sweeps the case.
     - ``header_chain``, which fails on the RTL before the mend (106 of
       1,440 bursts took 21 cycles).
   * - DR-41
     - low
     - The specification said that the input buffer never falls behind the
       accepted beats. A beat loaded alone whose header crosses into the
       next beat still costs a reload cycle, and the beat after it is
       parsed one cycle late (20 cycles seen on slice 7, with three records
       of that slice in two cycles).
     - The sentence is limited to beats loaded with their successor, and
       the budget keeps its row for a load behind a beat loaded alone.
     - ``beat_pause`` and ``header_chain`` (figures in the README).
