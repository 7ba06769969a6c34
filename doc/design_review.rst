Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. The table keeps
each finding, what we changed, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) of ``rqa_tb``.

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
