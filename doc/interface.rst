Pontedera-RQA interface
=======================

This note gives everything that can be seen at the ports and registers of
``rqa_top`` and of the hardened slice ``rqa_slice``. The testbench and the
reference model are written from it, so every rule that decides an observable
value is stated here once.

Conventions
-----------

* All main-domain ports are sampled and driven on the rising edge of ``clk``.
  APB ports use the rising edge of ``pclk``.
* A valid/ready transfer happens in a cycle where both are high. A sender
  keeps valid high and its data stable until the transfer, except that the
  burst source may withdraw a beat that has not been taken.
* A bound of n cycles between two events means that the later one is sampled
  at most n rising edges of ``clk`` after the edge that samples the earlier
  one. The latency of a request, at most 20 cycles without contention, runs
  from the edge that accepts the beat holding the header's last byte to the
  edge that samples the request on ``req_data``.
* Byte counts are unsigned 22-bit values (0 to 4,194,303).
* Flow numbers are 12 bits. Slice ``s = flow[11:9]`` owns the flow, and the
  slice sees only the local flow ``flow[8:0]``.
* Priority is a 4-bit value, and a larger value is served first.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  description
=================  =====  =====  ==========================================
``clk``            in     1      main clock, 850 MHz (100 MHz in shift)
``rst_n``          in     1      main reset, active low, asynchronous assert
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low, ``pclk`` domain only
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode, forces clock gates open
``scan_in``        in     9      scan inputs, chains 0 to 7 on ``clk``,
                                 chain 8 on ``pclk``
``scan_out``       out    9      scan outputs
=================  =====  =====  ==========================================

Burst receiver
~~~~~~~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  description
=================  =====  =====  ==========================================
``burst_valid``    in     1      beat valid
``burst_ready``    out    1      beat accepted when high
``burst_data``     in     128    beat, byte 0 in bits 127:120
``burst_flow``     in     12     service flow of the burst, read on the
                                 first beat
``burst_sop``      in     1      first beat of a burst
``burst_eop``      in     1      last beat of a burst
``burst_empty``    in     4      unused bytes at the end of the last beat
=================  =====  =====  ==========================================

On a beat with ``burst_eop`` high, bytes 0 to ``15 - burst_empty`` are valid.
On other beats all 16 bytes are valid and ``burst_empty`` is ignored. A beat
with ``burst_sop`` high starts a new burst. It also ends an unfinished burst,
which is parsed as if its last accepted beat had carried ``burst_eop`` with
``burst_empty`` at 0. Its whole headers stand, and a header that runs past
that beat counts as truncated. A beat received outside a burst
(after an end of burst and without ``burst_sop``) is accepted and discarded.

Scheduler grants
~~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  description
=================  =====  =====  ==========================================
``grant_valid``    in     1      one grant in this cycle
``grant_flow``     in     12     flow granted
``grant_bytes``    in     22     bytes granted
``grant_ready``    out    1      level, high once initialization is done
=================  =====  =====  ==========================================

``grant_ready`` is a level and not a handshake. While it is high every cycle
with ``grant_valid`` high delivers one grant. While it is low grants are
ignored.

Scheduler requests
~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  description
=================  =====  =====  ==========================================
``req_valid``      out    1      request valid
``req_ready``      in     1      scheduler takes the request
``req_data``       out    48     request, fields below
=================  =====  =====  ==========================================

=========  ======================================================
bits       field
=========  ======================================================
47:36      flow
35:14      bytes, the flow's outstanding bytes clipped to its burst limit
13:10      priority of the flow
9          request type of the last request record (0 piggyback,
           1 queue depth)
8          clipped, high when the outstanding bytes exceed ``bytes``
7:0        applied-grant count of the flow, modulo 256
=========  ======================================================

APB
~~~

APB3 slave on ``pclk``, 16-bit byte address, 32-bit data.

=================  =====  =====  ==========================================
port               dir    width  description
=================  =====  =====  ==========================================
``apb_psel``       in     1      select
``apb_penable``    in     1      access phase
``apb_pwrite``     in     1      write when high
``apb_paddr``      in     16     byte address, bits 1:0 ignored
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data, valid with ``apb_pready``
``apb_pready``     out    1      access completes
``apb_pslverr``    out    1      error response, valid with ``apb_pready``
=================  =====  =====  ==========================================

Once the main domain is initialized, an access at the rated clocks takes at
most seven ``pclk`` cycles, counted from its setup phase to the cycle with
``apb_pready`` high, both included. An access whose setup phase directly
follows the previous access phase, with no idle cycle between, or lies in
the first ``pclk`` cycle after ``presetn`` rises, takes one cycle more.

Burst format
------------

Every header is protected by a header check sequence (HCS): CRC-16 with
polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion,
computed over the header bytes that precede it in byte order, and stored with
its most significant byte first. The check value of the ASCII string
``123456789`` is 0x29B1.

Segment header
~~~~~~~~~~~~~~

Every burst opens with an 8-byte segment header.

=====  ======  =========================================================
byte   bits    field
=====  ======  =========================================================
0      7       PFV, high when a MAC header starts in this burst
0-1    14:0    pointer: offset of the first MAC header from byte 8
2      7:6     reserved
2-4    21:0    piggyback request, bytes
5      7:0     sequence number, not used by the block
6-7    15:0    HCS over bytes 0 to 5
=====  ======  =========================================================

A piggyback request of zero yields no record. With PFV low no MAC header is
parsed.

MAC headers
~~~~~~~~~~~

A MAC header starts with its frame control byte FC.

* FC equal to 0xC4 marks a queue-depth request frame of 8 bytes:

  =====  ======  ======================================================
  byte   bits    field
  =====  ======  ======================================================
  0      7:0     FC = 0xC4
  1      7:6     reserved
  1-3    21:0    queue depth, bytes
  4      7:4     reserved
  4-5    11:0    flow
  6-7    15:0    HCS over bytes 0 to 5
  =====  ======  ======================================================

  The next header follows at byte 8 of the frame.

* Any other FC marks a 6-byte generic MAC header:

  =====  ======  ======================================================
  byte   bits    field
  =====  ======  ======================================================
  0      7:0     FC
  1      7:0     MAC_PARM, not used by the block
  2-3    15:0    LEN, bytes of the frame after the header
  4-5    15:0    HCS over bytes 0 to 3
  =====  ======  ======================================================

  The next header follows at byte ``6 + LEN`` of the frame.

Parsing rules
~~~~~~~~~~~~~

The extractor follows the header chain from the pointer to the end of the
burst. For one burst:

#. A segment header that fails its HCS ends parsing of the burst and counts
   one HCS error. No record is made from the burst.
#. A header whose bytes run past the last valid byte of the burst ends
   parsing and counts one truncated header. This includes a burst shorter
   than 8 bytes.
#. A MAC header that fails its HCS ends parsing of the burst and counts one
   HCS error. Records made earlier in the burst stand.
#. A frame whose payload, or a pointer that, runs past the end of the burst
   ends parsing with no error, because the frame continues in a later
   segment of the flow.
#. Records leave in the byte order of their headers. The piggyback record
   of a burst comes before its queue-depth records.

The piggyback record carries ``burst_flow``. A queue-depth record carries the
flow from its frame, which may belong to any slice.

A header counts as arrived with the beat that holds its last byte, and
later beats are not waited for. When the source pauses inside a burst, the
records of headers that are whole in the beats already accepted leave as
they would at the end of the burst, so the latency limit and the ordering
of records and grants below count from that beat.

Demand arithmetic
-----------------

Each flow keeps a signed net demand ``D``, 23 bits, from -4,194,303 to
4,194,303. The outstanding bytes are ``max(D, 0)`` and the unused credit
is ``max(-D, 0)``, so a flow never holds both. Each flow also keeps its last
request type and an 8-bit applied-grant count ``N``. All are zero after
initialization.

=========================  ==================================================
event                      update
=========================  ==================================================
piggyback record, ``B``    ``D = clamp(D + B)``, type = 0
queue-depth record, ``Q``  ``D = Q``, type = 1
grant, ``G``               ``D = clamp(D - G)``, ``N = N + 1 (mod 256)``
=========================  ==================================================

``clamp`` limits to the range of ``D``. A piggyback request adds new bytes, so
unused credit is taken first. A queue depth is the modem's whole queue, so it
replaces the outstanding bytes and drops unused credit. A grant larger than
the outstanding bytes leaves the rest as credit, and a grant for a flow with
no demand adds to the credit.

Events of one flow that meet in the slice are combined as follows, and the
result is the same as applying them one after the other except where an
intermediate value would have been clamped, or where the grants folded into
one waiting record exceed its bytes by more than 4,194,303.

* Two records of one cycle: two piggybacks add ``min(B0 + B1, 4,194,303)``
  to ``D``. A piggyback then a queue depth sets ``D`` to the queue depth. A
  queue depth then a piggyback sets ``D`` to ``min(Q + B, 4,194,303)``. Two
  queue depths set it to the second. Lane 0 comes first, and the type kept
  is that of the later record, so a queue depth then a piggyback leaves
  type 0.
* A request and the grants of its flow that meet it in the slice: the
  request applies first and the grants second. With one grant this is
  exact, ``D = clamp(D + B - G)`` or ``D = Q - G``. Several grants are taken
  off the request's bytes one at a time, each result limited to the range
  of ``D``, and the bank then adds the bytes to ``D`` and clamps once. ``N``
  advances by the number of grants.

Events of one flow are applied in port order within each port: records in
burst order, grants in grant order. Between a record and a grant of one flow
the slice applies them in the order they reach it. A grant that reaches the
slice while records of its flow wait there is applied after all of them,
and a record and a grant of one flow that reach the slice in one cycle are
one operation, record first. A record takes longer to reach its slice than
a grant, and ``burst_ready`` is low while the record waits outside its slice
for credit. So a grant accepted at the port
after a record's beat may be applied first when fewer than 24 cycles with
``burst_ready`` high lie between the beat and the grant. Otherwise the
record is applied first. The scheduler
uses the applied-grant count to discount grants that a request has not seen,
and must keep fewer than 256 grants of one flow unacknowledged, counting a
grant as acknowledged once a request with a count that includes it has been
received.

Requests to the scheduler
-------------------------

Demand is reported as an absolute figure. A request for flow F carries
``bytes = min(max(D, 0), L)`` with ``L`` the burst limit (a limit of 0 means
no limit), ``clipped = max(D, 0) > bytes``, the priority, the flow's last
request type and its count ``N``. ``D``, the type and ``N`` are read when the
request leaves its slice's candidate list, and ``L`` and the priority are
those that the request's list entry holds. A new request for F supersedes
every earlier one.

When a request is made
~~~~~~~~~~~~~~~~~~~~~~

* Every request record makes a request for its flow, also when the result is
  zero bytes (a queue depth of zero, or credit that absorbed a piggyback).
* A grant makes no request, except the re-insert below. A grant for a flow
  whose request waits in its list updates that request, which leaves with
  zero bytes if none remain.
* A clipped request covers its flow until the next grant for the flow is
  applied. That grant makes a new request if outstanding bytes remain. No
  other event repeats a request whose figure the scheduler already has.
* A request that could not be kept (its list was full) is made later by the
  sweep, within the bound below, with the flow's figure at that time, also
  when it is zero bytes.
* A flow that has had no record since the last main reset makes no request,
  whatever grants it receives.

Each request record therefore yields at least one request, requests for one
flow that wait in a list at the same time merge into one, and so do two
requests of one flow that meet in a chain buffer, where the newer one takes
the older one's place. Once the block is idle, take for every flow that has
had a record its last request and the grants applied after it (those beyond
its count). A clipped request either has no such grant and gives the flow's
current figure, or the flow has no outstanding bytes left. For an unclipped
request, its bytes less those grants equal the flow's outstanding bytes,
where a result below zero counts as zero.

Ordering
~~~~~~~~

Requests leave in order of priority and then of age, where the age of a
request is the time its flow entered its slice's list. Exceptions:

* Age is kept as a 10-bit stamp that advances every 16 cycles. Between
  requests inserted more than 8,192 cycles apart the age order is free.
* A request waiting behind worse ones in its column raises them to its own
  priority (see the chain rules in the specification), so worse requests
  may leave first. A request of the highest waiting priority leaves within
  28 cycles once it is at the head of its slice's list and ``req_ready``
  stays high, and within 25 more for each other request of that priority
  that waits at the same time, whatever the other traffic, because the
  older list heads of the slices north of it can enter the chain ahead of
  it only in cycles in which the buffer below them holds at most one
  candidate, which leaves its column at most 24 candidates up to and
  including it once its hint has reached the merge, and each other request
  of that priority lets at most 24 candidates and one cycle of its
  registered hint go first (specification, Wait at the highest priority).
* Between requests of equal priority and stamp that wait at the same time,
  the one inserted first in a slice goes first, one from a slice further
  south goes ahead of one from a slice to its north, and between the two
  columns the west one goes first. This is the chain's rule seen at the
  port: a buffered or arriving candidate wins a tie over the list head,
  and the merge gives a tie to the west column.

Requests of one flow reach ``req_data`` in the order in which they left
their list, whatever their priorities and stamps, so the last request of a
flow always carries its latest figure and priority.

Initialization and reset
------------------------

After a main reset each slice writes zero to all demand words (128 cycles)
and zero to every configuration word (256 cycles), so every flow starts with
no demand, no burst limit and priority 0. A main reset also restores these
defaults over any value written by APB. The slices then report init done.
From the rising edge of ``rst_n`` until all eight slices are done, the top
holds ``burst_ready``, ``req_valid`` and ``grant_ready`` low and ignores
``grant_valid``. Initialization takes at most 300 cycles from the rising edge
of ``rst_n``. A main reset discards all demand and requests in flight, and
the scheduler must be reset with the block. Status counters clear.

``rst_n`` must stay low for at least four cycles of a running ``clk``. The
slices take their reset three registers after the top. A pulse that spans no
rising edge of ``clk`` lets the top sample the init done of slices that have
not yet seen the reset, so ``grant_ready`` rises for a few cycles during their
initialization and the grants taken then would be lost. Pulses of one to
four cycles were simulated without that loss; the four cycles keep a margin.

An APB reset alone returns the APB slave to idle and does not change the
main domain. An access that was waiting is abandoned: if its main-domain part
had started it completes there, and its response is dropped.

An APB access completes only when the main domain is out of reset and
initialized. ``apb_pready`` is low from the fall of ``rst_n`` until the
initialization is done, and if it is high when ``rst_n`` falls it falls at
once, without waiting for a ``pclk`` edge, because the main reset asserts
asynchronously. A master that samples ``apb_pready`` as ``rst_n`` falls may
therefore see it change inside its setup window. An access made during a main reset or initialization, or in progress
when the reset arrives, waits and is performed after the initialization. A
write made before the reset is therefore made again, and a read returns the
word as the initialization left it.

Hazards and their outcomes
--------------------------

=========================================  =================================
case                                       outcome
=========================================  =================================
Same flow in both record lanes             combined into one operation
                                           (rules above)
Request record and grant for one flow in   one operation, request first
one slice cycle
Back-to-back operations on one flow        the second sees the first's
                                           result (forwarded)
Request record and grant for different     the grant takes the bank, the
flows of one bank in one cycle             request waits in its slice's
                                           input buffer
Run of grants to one bank                  every grant applied in the cycle
                                           it reaches its slice, or folded
                                           into a waiting record of its flow
                                           and applied with it; requests to
                                           that bank wait, and
                                           ``burst_ready`` recovers within
                                           40 cycles of the run's end
A flow's request leaves its list in the    the request leaves with the
cycle a record for the flow updates it     record's update
A flow's request leaves its list in the    the grant re-inserts the flow if
cycle a grant for the flow is applied      the leaving request was clipped
                                           and bytes remain
Full list receives a better request        the worst waiting request is
                                           dropped and made again by the
                                           sweep, also with zero bytes
Grant leaves no bytes for a flow whose     the request stays in its place
request waits in its list                  and leaves with zero bytes
Grant for a flow whose record waits        the grant's record leaves the
behind the head of its slice's input       buffer out of turn and is the
buffer, and no other record of the flow    cycle's only request operation;
waits there                                the head request issues in a
                                           later cycle, each with its own
                                           priority and limit
Grant for a flow with several records      applied with the youngest of
waiting in its slice's input buffer        them, after the others
Grant for a waiting record whose           applied with the record when the
configuration macro is held by an APB      record issues
access that has already waited
Newer request of a flow reaches a chain    the newer request takes the
buffer that holds an older one of the      older one's place, and only the
flow                                       newer one reaches ``req_data``
APB access to a configuration word while   served within two slice cycles;
operations read it                         an operation in the same cycle
                                           reads the old word
Saturation                                 ``D`` clamps at its range
Grant for a flow with no demand            becomes credit
Header past the end of the burst, failing  see the parsing rules
HCS
=========================================  =================================

Sweep bound
~~~~~~~~~~~

Counting the first cycle with ``grant_ready`` high after a main reset as
cycle 0, the reserved cycles of every slice are the cycles ``c`` with
``c mod 4 = 3``, and those with ``c mod 8 = 3`` belong to the pointer. The
sweep visits every flow of a slice within 4,096 cycles, also while
grants keep the re-insert queue full, plus eight cycles for each of the
pointer's reserved cycles that a grant to the bank it needs, a grant with
its record or an APB access to its macro takes. A request it finds leaves
its list at its priority as above. A grant that re-inserts a flow does so
within 40 cycles unless grants keep taking the flow's bank, or leaves it to
the sweep when four re-inserts are already waiting.

APB registers
-------------

Accesses to an address not listed end with ``apb_pslverr`` high, read zero
and write nothing. A write to a read-only register also ends with
``apb_pslverr`` high and changes nothing. Counters are 32 bits, wrap, and
count in the main domain.

===========  ====================  ======  ===================================
address      name                  access  description
===========  ====================  ======  ===================================
0x0000       ``ID``                RO      0x5251_4101
0x0004       ``STATUS``            RO      bit 0: all slices initialized
0x0010       ``BURST_COUNT``       RO      bursts started (beats with
                                           ``burst_sop`` accepted)
0x0014       ``PB_COUNT``          RO      piggyback records made
0x0018       ``QD_COUNT``          RO      queue-depth records made
0x001C       ``HCS_ERR_COUNT``     RO      headers failing their HCS
0x0020       ``TRUNC_COUNT``       RO      truncated headers
0x0024       ``GRANT_COUNT``       RO      grants taken
0x0028       ``REQ_COUNT``         RO      requests sent (``req_valid`` and
                                           ``req_ready``)
0x4000 +     ``CFG[flow]``         RW      bits 21:0 burst limit (0: none),
4 x flow                                   bits 27:24 priority, other bits
                                           read zero
===========  ====================  ======  ===================================

A configuration write takes effect for requests inserted after it. A request
already waiting keeps the priority it was inserted with, and takes the new
burst limit when a record of its flow next updates it. A grant's update keeps
the limit.

Slice ports
-----------

The slice has one clock, one synchronous reset and no crossing. Every input
is registered inside the slice or, for ``cand_in_*``, ends on a register after
the chain stage's compare. Every output leaves a register.

=========================  =====  =====  ====================================
port                       dir    width  description
=========================  =====  =====  ====================================
``clk``                    in     1      main clock
``rst_n``                  in     1      synchronous reset, active low
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     4      scan chain inputs
``scan_out``               out    4      scan chain outputs
``slice_id``               in     3      slice number, tied at the top
``upd_req0_valid``         in     1      record lane 0
``upd_req0_flow``          in     9      local flow
``upd_req0_bytes``         in     22     bytes
``upd_req0_type``          in     1      0 piggyback, 1 queue depth
``upd_req1_*``             in            record lane 1, as lane 0
``upd_grant_valid``        in     1      grant
``upd_grant_flow``         in     9      local flow
``upd_grant_bytes``        in     22     bytes
``upd_credit``             out    2      record credits returned this cycle
``cfg_req_valid``          in     1      configuration access, one cycle
``cfg_req_write``          in     1      write when high
``cfg_req_flow``           in     9      local flow
``cfg_req_wdata``          in     26     priority 25:22, burst limit 21:0
``cfg_rsp_valid``          out    1      access done, one cycle
``cfg_rsp_rdata``          out    26     read data, as ``cfg_req_wdata``
``init_done``              out    1      initialization finished
``cand_in_valid``          in     1      candidate from the slice to the
                                         south
``cand_in_data``           in     58     candidate
``cand_in_ready``          out    1      registered, see the chain rules
``cand_in_hint_valid``     in     1      a candidate waits to the south
``cand_in_hint_prio``      in     4      best priority waiting to the south
``cand_out_valid``         out    1      candidate to the north
``cand_out_data``          out    58     candidate
``cand_out_ready``         in     1      north side takes the candidate
``cand_out_hint_valid``    out    1      a candidate waits in or behind this
                                         slice
``cand_out_hint_prio``     out    4      best priority waiting in or behind
                                         this slice
=========================  =====  =====  ====================================

A candidate is packed as the request word with its age stamp below it:

=========  =====================================
bits       field
=========  =====================================
57:10      request word, as ``req_data``
9:0        age stamp
=========  =====================================

The top ties ``cand_in_valid`` and ``cand_in_hint_valid`` low at slices 3
and 7, and connects ``cand_out_*`` of slices 0 and 4 to the column merge.

Record credits
~~~~~~~~~~~~~~

Each slice has an input buffer of 8 records, and the hub starts with 8 credits
for each slice after a main reset. A record sent to a slice costs one credit.
``upd_credit`` returns the number of buffer places freed in a cycle: one for
each record the slice takes from its buffer, and one more when it combines
two records of one cycle into one entry. The hub never sends a record to a
slice that has no credit for it. A slice must accept ``upd_req*`` records and
``upd_grant`` in every cycle.

Configuration bus
~~~~~~~~~~~~~~~~~

At most one access is in flight at a time. The slice answers each
``cfg_req_valid`` with exactly one ``cfg_rsp_valid`` within four cycles;
for a read, ``cfg_rsp_rdata`` holds the word, and for a write it holds the
word written. The slice does not answer during its initialization and holds
the request until it is done.
