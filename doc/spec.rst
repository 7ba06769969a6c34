Pontedera-RQA specification
===========================

Pontedera-RQA takes reassembled upstream bursts of one port group, pulls the
bandwidth requests out of their segment and MAC headers, keeps the demand of
4,096 service flows, applies the scheduler's grants to it and hands the
scheduler one ordered request per cycle. It is one top level, ``rqa_top``,
around eight copies of the hardened slice ``rqa_slice``, built in ASAP7 at
850 MHz. The ports, registers, formats and arithmetic are in the interface
note; this document is the plan behind them.

Levels, clocks and modes
------------------------

=================  =========================================================
item               value
=================  =========================================================
top level          ``rqa_top``: extractor, hub, spine, merge, APB bridge,
                   H-tree
partition          ``rqa_slice``, instances ``u_slice_0`` to ``u_slice_7``
main clock         ``clk``, 1.1765 ns in ``func``, 10 ns in ``shift``
APB clock          ``pclk``, 10 ns, asynchronous to ``clk``
main reset         ``rst_n``, synchronized in the top, then through the same
                   number of spine registers to every slice
APB reset          ``presetn``, synchronized to ``pclk``
modes              ``func``; ``shift`` holds ``scan_en`` and ``test_mode``
                   at 1
=================  =========================================================

Every crossing between ``clk`` and ``pclk`` is in the APB bridge. The main
domain uses synchronous resets, because ASAP7's scan flops have none.

Data path
---------

Slices 0 to 3 form the west column and slices 4 to 7 the east column, each
numbered from north to south. The data path is:

#. The extractor registers each accepted beat, keeps a window of two beats
   and follows the header chain, making at most two records a cycle.
#. The hub steers each record and each grant to its slice over the update
   bus of its column, and keeps a credit count for every slice.
#. The spine carries each column's update and configuration buses south
   through one register bank for each pair of rows, and credits,
   configuration responses and init status north the same way.
#. In the slice, the update unit combines, buffers and issues operations to
   four demand banks, each a one-cycle read-modify-write loop.
#. The results go to the candidate list, whose head competes in the
   column's compare-and-select chain.
#. The column merge takes the better column head into the output register.

Extractor
~~~~~~~~~

Beats enter an input register. The window holds the current beat and the
next one, so a header that starts in the current beat is whole in the
window. A beat that ends its burst, or whose next beat is already in, is
loaded with both and leaves the input buffer. A beat whose next beat is not
in yet is loaded alone and stays in the buffer. Its headers are taken up to
the first one that runs past its byte 15, which waits, and once the next
beat is in the beat is loaded again with it and parsing goes on from that
header. A beat loaded alone whose headers are all whole leaves the buffer
when it has been parsed, so a source that pauses inside a burst never holds
back a header that is already whole. A parse position runs through the burst: it starts at
byte 0 for the segment header, then moves to the pointer and along the chain
(8 bytes for a queue-depth frame, ``6 + LEN`` for a generic header). The
position may jump past several beats, which are then only counted down.

Each cycle the extractor takes every header that starts in the current
beat. A header is at least 6 bytes long, so a beat starts at most three,
and of three at most two are 8 bytes long. Only those (queue-depth frames
and the segment header) make records, so a beat makes at most two. A beat
loaded with its successor is parsed in one cycle, so while the source
keeps up, the window keeps pace with the accepted beats. HCS is computed for the three header
slots in parallel, over the header bytes as selected from the window.
Records leave on lanes 0 and 1 in byte order, lane 0 first, and lane 1
carries a record only beside one on lane 0.

Hub and credits
~~~~~~~~~~~~~~~

The hub holds the two record lanes in an output register and sends each
record when its slice has a credit. A record whose slice has none waits,
and the record behind it waits too, so records leave in order. The
extractor stalls while a record waits, and ``burst_ready`` is low in every
cycle of the wait. The hub works out for the next cycle whether a record
will wait, from the same credit counts that set its send flags, so
``burst_ready`` still leaves a register. Grants pass the hub in one cycle
with no flow control.

A record that leaves the hub in cycle ``t`` reaches its slice's input
register in ``t + 2`` (rows 0 and 1) or ``t + 3`` (rows 2 and 3), and a
grant accepted at the port in cycle ``g`` reaches it in ``g + 3`` or
``g + 4``. A grant therefore passes a record only when it is accepted in
``t - 2`` or earlier. No cycle spent waiting for credit has
``burst_ready`` high, so the ready cycles between a record's beat and the
last grant that can pass it come from the pipeline alone, within the 24
of the interface note (Demand arithmetic).

Each column's update bus has two record lanes and one grant lane, each with
a 2-bit row number. The spine stage of a row pair decodes the row number into
the valid inputs of its two slices. Credits are counted per slice. The
credit loop from hub to slice and back is at most seven cycles, so eight
credits keep a slice busy every cycle.

Slice update unit
~~~~~~~~~~~~~~~~~

The slice registers its ports in an input stage. Two records of one cycle
for the same flow are combined there into one entry (interface note), and
records enter an 8-entry input buffer in lane order. An entry holds the
local flow, its bytes as a signed figure, whether it replaces the demand,
the request type and a count of the grants folded into it.

A grant is applied after every record of its flow that is in the slice when
the grant arrives:

* A grant whose flow has exactly one entry waiting issues with it as one
  operation, record first, and the entry leaves the buffer out of turn.
  That operation is the cycle's request operation, so the head request and
  sweep reads wait in that cycle, and the configuration macros and the
  list's insert port serve one operation a cycle.
* A grant for a record in the input registers folds into that record as it
  enters the buffer.
* A grant whose flow has several entries waiting folds into the youngest.
  So does a grant whose entry's configuration macro is held by an APB access
  that has already waited.

A fold takes the grant's bytes off the entry's, limited to the range of
``D``, and adds one to the entry's count. The folded grants reach the bank
with their entry's request operation, which advances ``N`` by the count, and
a grant that folds issues nothing of its own. Only a flow's single entry
leaves out of turn, so the entries of one flow leave in order.

The bank of a local flow is ``flow[1:0]`` and its word address
``flow[8:2]``, so consecutive flows fall in different banks. Each cycle the
issue stage starts at most one grant operation and one other operation,
which is the grant's own record, the request at the head of the input
buffer or a sweep read:

* A grant that does not fold issues in the cycle after it reaches the
  slice.
* The head request issues when its bank is free of the grant and its
  configuration macro is not taken by APB (see below).
* In one cycle of every four, the reserved cycle, a waiting sweep read goes
  ahead of the request. Counting the first cycle with ``init_done`` high as
  cycle 0, cycle ``n`` is reserved when ``n mod 4 = 3``. ``grant_ready``
  rises four cycles later (two spine registers, the top's init register
  and the hub's), so at the ports the reserved cycles are those with
  ``(c - G) mod 4 = 3``, ``G`` being the first cycle with ``grant_ready``
  high. In other cycles a
  sweep read issues only when no request does. A sweep read never takes the
  grant's bank, and a grant with its record goes ahead of it.

Requests and sweep reads therefore never reach the list in one cycle, and
the insert port serves one of them a cycle. A grant never waits on its own,
so the slice needs no grant queue, and a run of grants to one bank only
delays the requests behind it, which the credits hold back.

Demand banks
~~~~~~~~~~~~

Each bank is one ``fakeregfile_128x64`` behind ``rqa_bank_ram``: 128 words,
one read and one write port, clocked at ``rclk`` and ``wclk`` from ``clk``
through a gate each. An operation issued in cycle
``t`` presents its read address in ``t``. In ``t + 1`` the read word, or the
forwarded result of the operation issued in ``t - 1`` on the same word, goes
through the update adder, and the new word is written at the end of
``t + 1``. That loop is one cycle. A read of the word being written returns
the old word, which forwarding replaces, so the value that the macro returns
in that case is never used and the small skew between the two gated pins
does not matter. A sweep read passes through the
same stage and writes nothing.

The word holds ``D`` in bits 22:0 (two's complement), the type in bit 23 and
the count ``N`` in bits 31:24; bits 63:32 are written as zero. An operation's
operand already has its grants taken off (``B - G`` or ``Q - G``), and the
adder adds it to ``D`` in 25 bits and clamps once. ``N`` advances by the
operation's grant count.

Configuration macros
~~~~~~~~~~~~~~~~~~~~

Two ``fakeram7_256x32`` macros behind ``rqa_cfg_ram`` hold one word per
flow: macro ``flow[8]``, address ``flow[7:0]``, priority in bits 25:22 and
burst limit in bits 21:0. A request operation and a sweep read read their
flow's word in the issue cycle, in parallel with the bank read, so the word
reaches the list with the new demand. Each macro serves one access a cycle,
in this order: an APB access that has already waited one cycle, a request
operation, a new APB access, a sweep read. An APB access therefore waits at
most one cycle and finishes within four.

Flow flags
~~~~~~~~~~

Each slice keeps two flags per flow in flip-flops, in groups of 32 flows
behind clock gates:

* ``reported``: the scheduler holds a request with the flow's current
  demand, apart from grants it made itself.
* ``clipped``: that request was clipped.

A main reset sets every ``reported`` flag, because the scheduler already
takes an initialized flow's figure as zero, so a flow without a record is
never requested.

A request result clears ``reported``. A request leaving the list sets
``reported`` and writes ``clipped``. A grant applied to a flow that is not
in the list, with ``reported`` and ``clipped`` set and outstanding bytes
left, clears ``reported`` and queues the flow for a re-insert. A grant that
meets the flow's request leaving the list in the same cycle uses the leaving
request's ``clipped``.

Candidate list
~~~~~~~~~~~~~~

The list holds ``CAND_DEPTH`` entries (8, set from the placed cell
count within the 8 to 24 allowed) in
order of priority and then of insert time, with the head first. An entry
holds the local flow, outstanding bytes, burst limit, priority, type, count
and stamp. Each cycle, at the list stage two cycles after issue, it takes:

* one insert or update, from a request operation or a sweep read. A flow in
  the list is updated in place (bytes, type, count, burst limit), keeping its
  place, priority and stamp. A new flow is inserted behind every entry of
  equal or higher priority with the current stamp. A sweep result inserts
  a flow with ``reported`` clear, whatever its bytes.
* one update from a grant operation. A grant to a listed flow updates its
  bytes and count, also down to zero, and the flow keeps its place. The
  scheduler may still hold an older, larger figure for the flow, so the
  entry is not deleted.
* one pop of the head into the chain stage.

A full list that receives a new flow of higher priority than its last entry
drops the last entry; otherwise the new flow is dropped. A dropped flow keeps
``reported`` clear, so the sweep finds it, also when its figure is zero. A
pop that the chain stage takes is applied by the list one cycle later, so the
taken entry stays in its place for that cycle, marked as left, and the next
entry serves as the head.
An update for the flow in the cycle its request leaves goes out with it,
and a pop and an insert into a full list in one cycle drop nothing.

Sweep
~~~~~

The sweep reads flows through the banks and offers those with ``reported``
clear to the list. Flows queued for re-insert by a
grant (a 4-entry queue) go first. A pointer runs through the 512 local flows
in order otherwise, and moves on once the read of its flow has issued.
Every second reserved cycle (``n mod 8 = 7``) belongs to the pointer, which
then goes ahead of the queue, so a queue that grants keep full cannot stop
it. The sweep offers one flow a cycle, chosen from registers at the start of
the cycle: the queue's head when the queue holds a flow and the cycle is not
the pointer's, else the pointer's flow. When that flow cannot issue, the
sweep waits, and the other source never takes the cycle. Under full load the queue and the pointer therefore each issue at least
once in eight cycles:

* the pointer visits every flow within 4,096 cycles, plus eight cycles for
  each of its reserved cycles that is taken by a grant to its flow's bank, a
  grant with its record or an APB access to its flow's macro;
* a re-insert that finds room in the queue reaches the list within 40
  cycles of its grant, unless grants keep taking the flow's bank.

Compare-and-select chain
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's chain stage has a two-entry buffer on ``cand_in`` and the
``cand_out`` register. Each cycle in which ``cand_out`` is empty or is taken,
the stage loads the best of its own list head, the buffered candidates and
the candidate arriving on ``cand_in``, which bypasses the empty buffer, so a
hop takes one cycle. Candidates that arrive and do not win enter the buffer.

Requests of one flow must leave in the order in which they left their list,
because each supersedes the ones before it. A newer request can overtake an
older one in a buffer when its priority was raised by APB, or when their
stamps lie more than 8,192 cycles apart. An arriving candidate whose flow
(all 12 bits) matches a buffered one therefore does not compete in that
cycle and takes the buffered entry's place, data and position, and the older
request is dropped. If the buffered entry leaves in that same cycle, the
arriving one enters the buffer behind it as usual. The buffer never holds
two requests of one flow, and the match is an equality compare beside the
priority compares, so it adds no depth to the link path.

Best means higher priority, then older stamp (a stamp ``a`` is older than
``b`` when ``(b - a) mod 1024`` lies from 1 to 511). Equal keys go to the
older buffered candidate, then the newer one, then the arriving candidate,
then the list head.

When the buffer is full, both buffered candidates compete with priority
``max(own priority, cand_in_hint_prio)``, so a candidate of high priority
behind the link is not held back by the local head. A buffer that is not
full is filled by the candidates behind it, so it cannot hold a better one
back for long. The hint is registered, so raising every waiting candidate
would also raise one for a cycle after the better candidate has already
moved on. ``cand_out_hint_*`` is
registered and gives the best priority of ``cand_out`` while it holds a
candidate, the list head, the buffer and ``cand_in_hint``. ``cand_out``
counts because a candidate held there still waits, and without it a
receiver whose buffer is full would compete below that candidate's priority
and could hold it back without bound.

``cand_in_ready`` leaves a register. Out of reset it is high exactly in the
cycles in which the buffer holds at most one candidate, so the sender loads its
``cand_out`` on ``cand_out_valid and cand_out_ready`` without a second
register, and a link carries one candidate a cycle. The south-most slice's
``cand_in`` is tied invalid.

Column merge and output
~~~~~~~~~~~~~~~~~~~~~~~

The merge takes ``cand_out`` of slices 0 and 4 and loads the better into the
48-bit output register, with a one-entry skid buffer behind ``req_ready``.
Each column's candidates wait in a two-entry buffer, as in the chain, and
leave it in arrival order. A column's candidate competes with priority
``max(own priority, column hint)``, as in the chain. Its ready signals leave
registers, as in the chain.

Wait at the highest priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note bounds the wait of a request of the highest waiting
priority P. We count it from the first cycle (cycle 0) in which the request
heads its slice's list with ``req_ready`` high to the edge that samples it on
``req_data``, and number the rows of a column 0 to 3 from the merge.

We first take the request as the only one of priority P.

* It wins the first load of its own stage, since nothing there is raised
  to P.
* The hint carries P one slice a cycle, so from cycle 4 every stage north
  of the request and the merge see it. The stage holding the request and
  every stage north of it always have a candidate to load, so from then on
  the merge takes the request's column every cycle and row 0 loads every
  cycle.
* A full buffer north of the request competes raised to P, so the stage's
  next load takes a buffered candidate and the link into the stage opens
  in the cycle after. An older list head enters the chain only in a cycle
  in which its buffer holds at most one candidate, and the candidate that
  arrives then takes the free slot. The link into row r therefore opens
  within r + 1 cycles of any cycle, and row r loads within r cycles.
* Where the request enters a buffer beside an older candidate in a cycle
  without a load, the registered hint still raises that candidate in the
  next cycle, which can cost the request one more load. An arriving
  request whose flow is buffered does not compete in its first cycle,
  which costs one cycle in row 0.

Adding these waits along the path, a request from row 3 is in ``cand_out``
of row 3 by cycle 9, of row 2 by 17, of row 1 by 23 and of row 0 by 26.
The merge's column buffer then holds at most one candidate ahead of it, so
it is in the output register in cycle 28 and sampled at that cycle's edge.
From rows 2, 1 and 0 the same sum gives 18, 10 and 5 cycles. From the
cycle in which the hint reaches the merge (cycle 4 from row 3), the column
sends at most 24 candidates up to and including the request, whichever of
them are older list heads that entered on the way.

Each other request of priority P that waits at the same time adds at most
25 cycles, whether it leaves before or after the request:

* In the other column it raises that column at the merge, which then takes
  the older head of the two columns. That column can win only from the
  cycle in which the hint of its request reaches the merge until one cycle
  after the request leaves, since the hint is registered, and by the count
  above it sends at most 24 candidates in that time.
* South of the request in its own column it keeps the request's stage
  raised, so older buffered candidates pass the request until the other
  request reaches that stage, which takes at most 24 of the column's
  candidates.

A column that loses cycles at the merge only fills its buffers, and a full
buffer admits no list head, so sharing the port does not raise either
count. The list only supplies heads, so the bound holds at every list depth.

APB bridge
~~~~~~~~~~

The ``pclk`` side captures an access and raises a request level. Two
``rqa_sync`` stages carry it into ``clk``, where the access is decoded,
performed and answered with an acknowledge level that two stages carry back.
The ``pclk`` side completes the access and drops the request, and the
``clk`` side drops the acknowledge. The address, data and response are held
stable while their level is raised. The ``clk`` side starts an access only
when the main domain is initialized. A main reset clears the ``clk`` side,
which then sees the request still raised and performs it again after
initialization. The ``pclk`` side sees the main reset through a reset
synchronizer of its own. From the fall of ``rst_n`` until two ``pclk``
edges after its rise, it withholds ``apb_pready``, takes no acknowledge and
keeps the access on the bus requested. An acknowledge raised before the
reset therefore drains unused, and the access completes only on the
acknowledge that follows the initialization. An APB reset clears the
``pclk`` side, which starts no new access until the acknowledge of the old
one has fallen.

Latency budget
~~~~~~~~~~~~~~

Cycles of a request's latency, counted as the interface note defines it,
for the south-most slices (3 and 7) with no contention:

==========================================  ======
stage                                       cycles
==========================================  ======
input register and extractor                4
hub                                         1
spine, two row pairs                        2
slice input register and issue              2
bank read, modify and write                 2
list insert                                 1
head into the slice's own ``cand_out``      1
chain hops through three slices             3
column merge and output register            1
issue waits for a reserved cycle            1
window load behind a beat loaded alone      1
total (limit 20)                            19
==========================================  ======

The last two rows are waits. The first comes when the request meets its
slice's reserved cycle, and the second when the header ends in a beat that
follows a beat loaded alone. Without them a request takes 17 cycles.

Slices 0 and 1 pass one spine register and no or fewer chain hops, so they
are faster. The testbench measures the figure on every slice.

Every beat is parsed in one cycle whatever headers it starts, so earlier
beats of the burst add no cycles. Queue-depth frames behind chains of 0 to
14 6-byte headers, on slices 3 and 7 at every pointer and reserved-cycle
phase, take at most 19 cycles (testbench, ``header_chain``).

Sizes
-----

============================  ============  ==================================
item                          size          reason
============================  ============  ==================================
slice input buffer            8 records     credit loop of 7 cycles
record credits per slice      8             equal to the buffer
re-insert queue               4 flows       overflow falls back to the sweep
chain buffer                  2             arriving and stalled candidate
age stamp                     10 bits / 16  orders 8,192 cycles
grant count                   8 bits        fewer than 256 unacknowledged
candidate list                8 entries     set from the cell count (8 to 24)
============================  ============  ==================================

Floorplan
---------

Slice
~~~~~

The spine edge is the east edge of an unflipped slice. The four banks stand
in one column on the west edge, flipped so their pins face east. The two
configuration macros stand in a second column at about 40% of the width,
pins east, centred vertically, so bank results reach the list through the
gaps above and below them. The list, the chain stage and the spine
interface fill the strip along the spine edge. Pins run along the spine edge
from south to north as ``cand_in_*``, ``cfg_*``, ``upd_*``, ``clk`` at
mid-height, then ``cand_out_*``. The first outline is about 68 um by 140 um,
sized for 54% utilization with scan flops and taps in. Pins are on M4, the
slice routes on M1 to M5, and its supply pins are M5 straps.

Top
~~~

Two columns of four slices, the west column in R0 and the east column in MY,
with 6 um channels between rows and a spine of about 30 um. A band of about
25 um along the north edge holds the extractor, hub, merge and APB bridge.
The north edge carries, from west to east, the test ports, the burst
receiver's ports, ``clk`` at the spine centre, the grant and request ports
and APB, each bus in ascending bit order. The first die is about 175 um by
610 um, and the top routes signals on M1 to M7.

Derivations
~~~~~~~~~~~

The main sizes follow from a few figures, each worked once here. The
figures of cells and area are those of ``slice_route_6`` and
``top_route_8``; the layout records name their commits.

Slice height. The four banks (``fakeregfile_128x64``, 8.36 by 33.6 um)
stand in one column with gaps of 1.104 um, twice the 0.54 um halo rounded up
to the M4 pitch of 0.048 um: 4 x 33.6 + 3 x 1.104 = 137.71 um. The column
alone would fit in 511 rows of 0.27 um. The core takes 514 rows, 138.78 um,
so that about one halo (0.53 um) lies between each end of the centred column
and the core's edge, and a margin of 0.81 um on each side gives 140.40 um.

Slice width. The placed slice, with scan flops, taps and the six macros,
covers 5,122 um2. At the planned 54% that asks for 9,485 um2 of core, or
68.35 um of core width at 138.78 um. The core takes 1,260 sites of
0.054 um, 68.04 um (54.2% placed), and with its margins the die is
69.66 um wide: 69.66 x 140.40 um is 9,780 um2, within the outline's goal of
9,800 um2, and a ratio of 2.0 to 1. Repair, the tree and hold buffers bring
the routed slice to 5,347 um2 (56.6%).

Row pitch and channels. Slice origins stand on a 2.16 um grid in y, where
the M4 tracks (0.048 um) and the rows (0.27 um) of both levels coincide,
so that the slices' pins stay on the top's tracks. The planned
6 um channel rounds up to 6.48 um, so rows repeat every 146.88 um, and the
channels stay under their 12 um limit. Each slice keeps a 1.08 um halo, so
4.32 um between two slices' halos stays free of the top's cells.

Spine. Each column's spine register banks stand in a lane of their own,
14.04 um wide between the slice's halo and the spine's centre, so that a
bank's flops lie within about 14 um of the pins they serve. Two lanes and
the slices' halos make the spine 30.24 um, the planned 30 um on the
0.432 um grid of the slices' x positions, where the sites (0.054 um) and
the M5 tracks (0.048 um) coincide. The H-tree's M7 trunk and the
eight tap buffers sit on the spine's centre line between the lanes.

North band. The die's height is the four rows (6.48 um from the south edge,
3 x 146.88 + 140.40 um) and the band: 587.52 um plus 25 um, rounded up to
the 0.54 um grid, is 612.90 um, which leaves the band 25.38 um. The band
holds the extractor, hub, merge and APB bridge, and its flops and logic
spill into the spine's north end beside row 0.

H-tree levels and taps. Each slice's ``clk`` pin stands at mid-height of its
spine edge, 73.44 um (half a slice and half a channel) from the middle of
its row pair's channel, and the two row pairs' middles lie 146.88 um either
side of the column's middle, between rows 1 and 2. The tree therefore has
three levels below the root: the trunk from the north edge to the column's
middle, a branch to each row pair's middle and a branch to each row, which
ends in a tap buffer beside the pin. Every tap sees the same wire from the
split, so the eight taps differ only by their loads and by the east and
west stubs, against the 20 ps limit. Of the 595 ps insertion limit about
300 ps is for the top's tree and at most 250 ps for the slice's own.

Hold budgets on the chain links. A link runs between two slices on
different taps. On the least shared link (rows 1 and 2) about 170 ps of the
tree is not shared, and 5% OCV on both sides of it costs about 40 ps; the
taps may lie 20 ps apart. The receiver takes 40 ps (input ``-min`` of
-40 ps) and the sender 20 ps (output ``-min`` of -20 ps), so a link holds
for 60 ps of clock difference, and each slice fixes its hold against those
figures. The integration notes give the late budgets.

IR split. The 3% static drop is shared as 1% in the slice and 2% in the top.
The top's grid carries the current of all eight slices and of its own logic
from the bumps down to M6, while a slice's drop from its M5 pins to its
rails carries only its own current over at most half a slice's height, so
the larger share goes to the top.

Clocking
--------

A scripted H-tree runs from ``clk`` at the north edge down the spine on M7 to
the middle of the columns, splits to the row pairs and then to each row, and
ends at a tap buffer in the spine beside each slice's ``clk`` pin, with M6
stubs. The eight tap arrivals lie within 20 ps. Insertion from ``clk`` to any
flop is at most 595 ps, split as about 300 ps to the taps and at most 250 ps
inside a slice. Each row-pair branch drives a local tree for its spine
registers, and a branch from the root drives the north band. The merge and
the flops on the ``cand_out`` links of slices 0 and 4 hang on the row 0
branch. Skew across both levels is at most 100 ps.

The chain links are flop to flop between slices on different taps. The link
between rows 1 and 2 shares about 170 ps of the 300 ps of tree, so OCV takes
about 40 ps of its hold margin. Each slice takes a fixed hold budget on
``cand_in_*``, ``cand_in_hint_*`` and ``cand_out_ready`` that covers the worst
link at both corners, and fixes hold inside itself. Scan links take a
lockup latch only where the capturing clock can arrive later than the
launching one (see Scan).

The macros need 50 ps of hold on every input. Their clock gates are fed from
near the root of the slice tree, so that the macro pins are clocked about
with the registers, and delay cells cover the rest, so hold buffers stay
under 10% of cell area.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin has a clock gate of its own in the macro's wrapper: a
read gate on ``rclk`` and a write gate on ``wclk`` of each bank, and one gate
on ``clk`` of each configuration macro, ten in a slice. A macro is clocked
only in the cycles in which it can be read or written, and it still sees its
own enables, so a cycle in which its gate opens and no operation issues is an
idle access whose data nothing uses.

The gate's latch follows its enable while ``clk`` is low, so the enable must
settle before the rising edge at the gate's clock pin, which lies one gate
and one buffer ahead of the macro's pin. The gate's setup at SS is about
60 ps, against the macro's 50 ps. The enables therefore come from registers,
with at most a compare and an OR behind them:

==================  ==========================================  ==================
gate                enable                                      known
==================  ==========================================  ==================
bank read           once ``init_done`` is high, a grant whose   start of the issue
                    flow is in the bank, the input buffer's     cycle ``t``
                    head in the bank, or the sweep's flow of
                    the cycle in the bank
bank write          the bank's write enable: an initialization  start of ``t + 1``
                    clear or a write operation in the modify
                    stage
configuration       ``init_busy``, an APB access held in the    start of ``t``
                    slice for the macro, or, once
                    ``init_done`` is high, a grant, head or
                    sweep flow of the macro
==================  ==========================================  ==================

The issue decision itself (``bank_valid``, ``cfg_read_valid``) is known only
late in ``t``. It compares the head's bank with the grant's, weighs the APB
access that has waited and the reserved cycle, and reached the macros about
1,200 ps after the clock edge at SS in release 1.0, with 99 ps of slack at the
banks' ``ren_in`` and 41 ps at the configuration macros' ``ce_in``. Behind a
gate whose clock pin is about 40 ps earlier and whose setup is 10 ps longer,
the configuration macro would have none left. The read and configuration
enables therefore cover every flow that can issue in ``t``, not only the one
that does, and they reach the gates with several hundred picoseconds to
spare. A bank's read gate opens for the head's bank and the sweep's bank even
when only one of them issues, and a configuration gate opens for every grant
of its half, which may issue without reading it. The power section gives
the rates at which the gates open on the workload. The write enable is registered in ``t``, so the write
gate uses it as it stands, and the read-modify-write loop stays one cycle.

Forwarding is unchanged. An operation issued in ``t`` writes in ``t + 1``
through the write gate, whatever the read gate does in ``t + 1``, and the
forwarded word comes from the result register, not from the macro. An APB
access held in the slice's capture registers opens its macro's gate in every
cycle from the first one in which it can be performed, the cycle after it
arrives at the slice's port, until the cycle in which it is performed. After a main reset the read gates stay shut until ``init_done``
rises, while the clears open the write gates and ``init_busy`` opens the
configuration gates.

``test_mode`` opens every gate, as it does the flow-flag gates, so in the
``shift`` mode each macro sees every clock edge as without gates, and acts on
whatever enables the shifting registers give it. Macro contents are not kept
across scan shift. After scan, a main reset starts the block again: the
initialization clears every demand word and every configuration word, and
the configuration is written again over APB. The gates are timed in both modes, with ``test_mode`` held
at 0 in ``func`` and at 1 in ``shift``. From the slice's first reset on, each
wrapper asserts in simulation that the macro's own enable is never high
while its gate's enable is low.

The tree reaches the gates through one trunk buffer, which hangs on the input
of the register tree's root buffer, and each gate drives its pin through a
buffer beside it, because a gate alone would give the 25 fF pin about 100 ps
of slew against the 60 ps allowed. The gate adds 45 ps at FF and 65 ps at SS
to the macro branch, so the trunk is fed that high in the tree. The macro
pins then come in 12 to 19 ps ahead of the registers' mean at SS and within
9 ps after it at FF, where release 1.0 clocked them a few picoseconds ahead
at both corners.

Scan
----

Flops are swapped to ``SDFHx1`` by an odb script and stitched by placement.
Each slice has four chains. At the top, chain ``s`` (0 to 7) runs through
slice ``s``'s four chains and then through a share of the top's own ``clk``
flops to ``scan_out[s]``, and chain 8 holds the ``pclk`` flops. No chain ends
on a synchronizer's first stage.

A chain's share of the top's flops lies along its own path: north up its
side of the spine from slice ``s``, through the spine banks it passes, then
in its own lane of the north spine and the band to the scan ports at the
west end of the north edge. The flops are swept along that path in strips
of 30 rows. Each strip is cut across the path into runs, one for every chain
that has joined by then, in proportion to the flops each chain still needs.
The lanes keep the west column's chains on the west side of the spine and
along the south edge of the band, so they never cross, and the shares differ
by at most one flop.

Within a chain the flops on the branches balanced to the slices (spine banks
and merge) come first and the band's flops last. A lockup latch
(``DLLx1``) is placed only where the capturing clock can arrive later than
the launching one:

- after each slice, on that slice's tap, since the slice's registers and
  the top's overlap in arrival (``scan_lockup_slice_s``);
- where the chain passes into the band, on the branch of the flop ahead of
  it, since the band's branch leaves the clock at the root and shares no
  part of the trunk with the others (``scan_lockup_s``, or
  ``scan_lockup_merge_s`` on the merge branch).

Links between the spine banks and the merge keep the full period without a
latch, the longest being the one from a row pair 1 bank to the row pair 0
bank (about 290 um). A link from the band back to those branches never
occurs, because on the extracted top, hold from the band into the spine
banks missed at FF, and such a link would carry the same risk.

Power
-----

The slice has M1 and M2 rails and straps up to M5. The top adds M6 and M7
straps and an M8 and M9 mesh fed at bump positions, and joins the slices' M5
straps from M6. The 3% static drop limit is shared as 1% in the slice and 2%
in the top. Each bank counts 1.2 mW and each configuration macro 0.6 mW.

Sign-off's power adds those figures to the macros' own Liberty power, which
is almost all clock-pin energy: 1.345 pJ on each edge at each of a bank's
``rclk`` and ``wclk`` and a configuration macro's ``clk``, or 2.29 mW for a
pin clocked in every cycle at 850 MHz. Without gates the ten pins of a slice
took 22.9 mW of its 36.8 mW at TT in release 1.0 (``slice_route_10``).

With the gates, a pin costs that figure times the share of cycles in which
its gate is open. Under load the sweep reads one bank and one configuration
macro in nearly every cycle, which gives each bank's read gate a quarter of
the cycles and each configuration gate a half, and grants, records and the
head's extra openings add the rest. Writes come only from requests, grants
and initialization. On slice 0's share of the workload, sign-off's activity of the first gated
slice (``slice_route_11``) gives:

=====================  ============  =========  =======
pins                   open share    pins       mW
=====================  ============  =========  =======
bank ``rclk``          0.29          4          2.6
bank ``wclk``          0.07          4          0.6
configuration ``clk``  0.57 to 0.59  2          2.7
=====================  ============  =========  =======

The write share includes the initialization's clears. The macros' clock
pins thus fall from 22.9 to 5.9 mW, and sign-off gives the slice 19.9 mW,
against the 25.7 mW of release 1.1's goal. The top counts each slice at its
own sign-off power, so eight slices and the top's own 14.5 mW come to
173.7 mW, against 216 mW. The gates and their buffers add under 0.1 mW.
The flow-flag gates, open in about 1.6% of cycles, already save about
1.7 mW a slice.

