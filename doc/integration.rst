Pontedera-RQA integration notes
===============================

Pontedera-RQA is handed to chip integration as one top level, ``rqa_top``
(178.85 um by 612.90 um, pins on the north edge), which holds eight copies of
the hardened slice ``rqa_slice`` (69.66 um by 140.40 um, pins on its spine
edge). The top's GDS already contains the slices' layout. We also hand over
the slice on its own (GDS, abstract, timing models, netlist, parasitics and
constraints), so that the flat timing across both levels can be repeated,
together with the one set of slice budgets that holds in all eight
placements.

These notes give what an integrator needs at the boundary of each level. The
behaviour at the ports is specified in the interface note, and the plan
behind the numbers in the specification. The figures here come from the
release run of 1.2: the slice of ``slice_route_25`` and the top of
``top_route_24`` built on it, both from one ``make signoff`` at commit
c27782b from an empty build folder (``runs/release_1_2.rst``), unless a
figure names another run.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the final
database of each level (``build/rqa_slice/6_final.odb`` and
``build/rqa_top/6_final.odb``) and the committed scripts and constraints. It
never runs a stage of the flow. It stops with a message naming the file when
a final database or a file that the flow writes beside it is missing. The
last step, ``make handoff-check``, fails when any view is missing or empty,
and otherwise writes ``MANIFEST.txt`` with each file's size, what it is and
its source database. ``make handoff-slice`` and ``make handoff-top`` build
one level each.

=======================  ============================================  ============
file                     contents                                      corners
=======================  ============================================  ============
``rqa_slice.gds``        slice layout, with the cells' layout          any
``rqa_slice.lef``        slice abstract: pins, obstructions, supply    any
                         straps
``rqa_slice_SS.lib``     slice timing model                            SS
``rqa_slice_TT.lib``     slice timing model                            TT
``rqa_slice_FF.lib``     slice timing model                            FF
``rqa_slice.v``          slice gate netlist                            any
``rqa_slice.spef``       slice parasitics                              SS, TT, FF
``rqa_slice_func.sdc``   slice constraints, functional mode            any
``rqa_slice_shift.sdc``  slice constraints, scan shift mode            any
``rqa_top.gds``          top layout with the slices inside             any
``rqa_top.lef``          top abstract: pins, obstructions, M9 supply   any
                         straps
``rqa_top.v``            top gate netlist, slices as instances         any
``rqa_top.spef``         top parasitics, slices left out               SS, TT, FF
``rqa_top_func.sdc``     top constraints, functional mode              any
``rqa_top_shift.sdc``    top constraints, scan shift mode              any
=======================  ============================================  ============

The corners are ASAP7's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Notes on the views:

* The kit's extraction rules have a single corner, so one SPEF of each level
  serves every timing corner. The top's flow writes the same extraction
  under an SS and an FF name, and ``make handoff-top`` fails if the two
  differ.
* The slice's Liberty files are written by the same script that gives the
  top its slice views (``flow/rqa_top/slice_abstract.tcl``), one session
  for each corner with only that corner's libraries loaded, because with
  several corners loaded every model would take the slow clock-to-output. The
  session defines the clock and nothing else, so no driving cell on ``clk``
  and no port budget is counted into the arcs, and the models carry no
  derate. OCV is applied by the reader's own constraints.
* The SRAM macros inside the slice have typical views only, read at every
  corner and derated by 10% in the constraints. Every slice arc that passes
  a macro is therefore an estimate at SS and FF.
* The netlists leave out taps and fillers. The GDS keeps them.
* The SDC files are written by ``write_sdc`` after the committed
  constraints are read on the final layout. Each port delay is there tied
  to the register nearest the mean clock arrival (``-reference_pin``), as
  the committed constraints ask, so the files need no script of the flow. The
  written reason of every exception stays in the committed constraints
  (``constraints/``), which remain the source.
* The abstracts are written with ``write_abstract_lef
  -bloat_occupied_layers``, and every signal pin is then cut out of the
  obstruction on its own layer, with the spacing that the layer asks next
  to a wide shape. Without the cut the router finds no access point on the
  pins.

The slice models of release 1.2 (``slice_route_25``) give ``clk`` to
``cand_out_valid`` at the smallest load (1.44 fF) as 390.6 ps at SS,
281.7 ps at TT and 220.0 ps at FF, and at 23.04 fF as 422.6, 303.5 and
235.8 ps, with the slice's clock tree inside (``make handoff``). Release
1.1's models (``slice_route_14``) gave 384.4, 277.8 and 216.6 ps at
1.44 fF, and release 1.0's (``slice_route_9``) 324.3, 240.0 and 192.5 ps;
the slice's clock insertion has been about 60 ps later at SS since the
macro clock gates of release 1.1.

Slice pins
----------

All slice pins are on M4 along the spine edge, at a pitch of 0.288 um, in the
order of the spine buses beside them. The spine edge is the east edge of an
unflipped slice. The east column is placed MY, so there the same pins face
west, in the same order from south to north. The supply pins are the M5
straps (0.12 um at a pitch of 5.4 um, 16 for each rail, the core ring's
edges among them).

The table lists the signal pins from south to north, each bus in ascending
bit order. Its rows are written from the slice's final database by
``make slice-pin-table``.

.. The slice pin table below is written by scripts/slice_pin_table.tcl (make slice-pin-table) from the
   slice's final database. Do not edit it by hand.

====================  ===========================  =========  ====  ====  =====  ==================
interface             port                         direction  pins  side  layer  y (um)
====================  ===========================  =========  ====  ====  =====  ==================
chain from the south  ``cand_in_data[0:57]``       input      58    east  M4     3.660 to 20.076
chain from the south  ``cand_in_hint_prio[0:3]``   input      4     east  M4     20.364 to 21.228
chain from the south  ``cand_in_hint_valid``       input      1     east  M4     21.516
chain from the south  ``cand_in_ready``            output     1     east  M4     21.804
chain from the south  ``cand_in_valid``            input      1     east  M4     22.092
configuration         ``cfg_req_flow[0:8]``        input      9     east  M4     22.380 to 24.684
configuration         ``cfg_req_valid``            input      1     east  M4     24.972
configuration         ``cfg_req_wdata[0:25]``      input      26    east  M4     25.260 to 32.460
configuration         ``cfg_req_write``            input      1     east  M4     32.748
configuration         ``cfg_rsp_rdata[0:25]``      output     26    east  M4     33.036 to 40.236
configuration         ``cfg_rsp_valid``            output     1     east  M4     40.524
configuration         ``init_done``                output     1     east  M4     40.812
update                ``upd_credit[0:1]``          output     2     east  M4     41.100 to 41.388
update                ``upd_grant_bytes[0:21]``    input      22    east  M4     41.676 to 47.724
update                ``upd_grant_flow[0:8]``      input      9     east  M4     48.012 to 50.316
update                ``upd_grant_valid``          input      1     east  M4     50.604
update                ``upd_req0_bytes[0:21]``     input      22    east  M4     50.892 to 56.940
update                ``upd_req0_flow[0:8]``       input      9     east  M4     57.228 to 59.532
update                ``upd_req0_type``            input      1     east  M4     59.82
update                ``upd_req0_valid``           input      1     east  M4     60.108
update                ``upd_req1_bytes[0:21]``     input      22    east  M4     60.396 to 66.444
update                ``upd_req1_flow[0:8]``       input      9     east  M4     66.732 to 69.036
update                ``upd_req1_type``            input      1     east  M4     69.324
update                ``upd_req1_valid``           input      1     east  M4     69.612
reset                 ``rst_n``                    input      1     east  M4     69.9
clock                 ``clk``                      input      1     east  M4     70.188
chain to the north    ``cand_out_data[0:57]``      output     58    east  M4     70.476 to 86.892
chain to the north    ``cand_out_hint_prio[0:3]``  output     4     east  M4     87.180 to 88.044
chain to the north    ``cand_out_hint_valid``      output     1     east  M4     88.332
chain to the north    ``cand_out_ready``           input      1     east  M4     88.62
chain to the north    ``cand_out_valid``           output     1     east  M4     88.908
slice number          ``slice_id[0:2]``            input      3     east  M4     135.612 to 136.188
test                  ``test_mode``                input      1     east  M4     136.476
test                  ``scan_en``                  input      1     east  M4     136.764
test                  ``scan_in[0:3]``             input      4     east  M4     137.052 to 137.916
test                  ``scan_out[0:3]``            output     4     east  M4     138.204 to 139.068
====================  ===========================  =========  ====  ====  =====  ==================

.. End of the slice pin table.

The top ties ``slice_id`` to each copy's number and ties ``cand_in_valid``
and ``cand_in_hint_valid`` low at slices 3 and 7. The test pins stand apart
at the north end of the edge.

Slice port budgets
------------------

Every slice input is registered at once or, for ``cand_in_*``, after the
chain stage's compare, and every output leaves a register. One set of
budgets serves all eight placements. Each figure counts from the mean clock
arrival at the slice's flip-flops, and the constraints name the register
nearest that mean. The clock is 1176.5 ps in ``func`` and 10 ns in
``shift``, with 35 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - ports
     - direction
     - late (ps)
     - early (ps)
   * - ``upd_req0_*``, ``upd_req1_*``, ``upd_grant_*``, ``cfg_req_*``,
       ``rst_n``, ``slice_id``
     - input
     - 700
     - -40
   * - ``upd_credit``, ``cfg_rsp_*``, ``init_done``
     - output
     - 700
     - -20
   * - ``cand_in_valid``, ``cand_in_data``, ``cand_in_hint_*``,
       ``cand_out_ready``
     - input
     - 360
     - -40
   * - ``cand_out_valid``, ``cand_out_data``, ``cand_out_hint_*``,
       ``cand_in_ready``
     - output
     - 880
     - -20
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input
     - 700 in ``func``, 5000 in ``shift``
     - -40
   * - ``scan_out``
     - output
     - 700 in ``func``, 5000 in ``shift``
     - -20

Late figures are the ``-max`` input and output delays, early figures the
``-min`` ones. Every input has a ``BUFx4_ASAP7_75t_R`` driver. The chain
outputs (``cand_out_*``, ``cand_in_ready``) carry a 30 fF load, since a
link across the channel carried up to 28.4 fF on the routed top of
``top_route_8``, and the other outputs 5 fF.

The figures are derived as follows:

* Spine ports. The spine registers of a row pair stand level with the
  channel between its two slices, about 70 um from either slice's pins, and
  the slice registers these ports at its edge. The wire outside therefore
  takes the larger share: 700 ps outside leaves 1176.5 - 700 - 35 = 441.5 ps
  for the pin to the first register inside.
* Chain links. A link cycle is shared as 260 ps from the sender's clock to
  its pin, 100 ps of link, and the rest for the receiver's compare. The
  receiver's input budget is 260 + 100 = 360 ps, which leaves 781.5 ps
  inside for the compare. The sender's output budget is the link and the
  receiver's share, 100 + 781.5, rounded down to 880 ps, which leaves
  261.5 ps inside the sender.
* Hold. The chain links run between slices on different taps. On the least
  shared link (rows 1 and 2, and 5 and 6) OCV on the unshared part of the
  tree costs about 40 ps, and the taps may lie up to 20 ps apart. The
  receiver takes 40 ps of that (input ``-min`` of -40) and the sender 20 ps
  (output ``-min`` of -20), so a link holds for 60 ps of clock difference
  between the two slices. Each slice fixes hold inside itself against these
  figures. The spine ports take the same figures, although their registers
  share more of the tree.
* Scan and test. In ``shift`` the scan ports and the test controls take half
  of the 10 ns period. In ``func`` they take the spine figure: the chains
  carry no data there, but their first and last flip-flops are still timed.

``make budget-report`` checks these budgets in every placement on the flat
views of both levels (see below).

Top port budgets
----------------

The top's ports count from the mean clock arrival at the top's registers, on
``clk`` or ``pclk`` as listed. Every input has a ``BUFx4_ASAP7_75t_R`` driver
and every output a 5 fF load. Hold is checked with a ``-min`` of 0.

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 17 17

   * - ports
     - clock
     - direction
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``burst_valid``, ``burst_data``, ``burst_flow``, ``burst_sop``,
       ``burst_eop``, ``burst_empty``
     - ``clk``
     - input
     - 530
     - 5000
   * - ``burst_ready``, ``grant_ready``
     - ``clk``
     - output
     - 470
     - 5000
   * - ``grant_valid``, ``grant_flow``, ``grant_bytes``
     - ``clk``
     - input
     - 590
     - 5000
   * - ``req_ready``
     - ``clk``
     - input
     - 530
     - 5000
   * - ``req_valid``, ``req_data``
     - ``clk``
     - output
     - 470
     - 5000
   * - ``apb_*``
     - ``pclk``
     - both
     - 5000
     - 5000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - both
     - 588, paths from the inputs false
     - 5000
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - both
     - 5000
     - 5000

``rst_n`` and ``presetn`` are bounded to one ``clk`` period from the port to
their synchronizers' pins (``set_max_delay -ignore_clock_latency``), with no
hold check, because both assert asynchronously and are released through a
synchronizer.

Clocks and taps
---------------

``clk`` is the main clock, 850 MHz (1176.5 ps) in ``func`` and 100 MHz in
``shift``. ``pclk`` is the APB clock, 100 MHz, asynchronous to ``clk``. Both
enter on the north edge, ``clk`` at the spine centre.

A scripted H-tree (``flow/rqa_top/htree.tcl``) runs from the ``clk`` pin
down the spine on M7 to the middle of the columns, splits to the row pairs
and then to each row, and ends at eight tap buffers (``htree_tap_0`` to
``htree_tap_7``, ``BUFx12f_ASAP7_75t_L``) in the spine level with each
slice's ``clk`` pin, with M6 stubs. Tap ``N`` drives ``u_slice_N`` and the
lockup latch behind that slice's scan chain. Each row-pair branch also
drives a local tree for its spine registers, a branch from the root drives
the north band, and the column merge hangs on the row 0 branch. The tree
nets take three times the minimum width on M6 and M7, with double spacing in
global routing and three times the spacing in detailed routing.

Each local tree starts behind a chain of delay buffers, which
``flow/rqa_top/htree_balance.tcl`` sizes against the slices' clock window
(taps plus the clock tree of the slice view) at SS and FF together. The
chain is all cell delay and shrinks more from SS to FF than the trunk does,
so a tree balanced at SS alone comes early at FF.

The targets are a tap spread of 20 ps, at most 595 ps from ``clk`` to any
register, split as about 300 ps to the taps and at most 250 ps inside a
slice, and 100 ps of skew across both levels. Figures of the release run
(``top_route_24`` around ``slice_route_25``):

=================================  =============  =============
figure                             SS             FF
=================================  =============  =============
tap spread, tap report, extracted  17.0 ps        15.2 ps
tap spread, flat, extracted        16.2 ps        14.5 ps
tap spread, tree estimate          9.5 ps         8.3 ps
insertion, flat, extracted         541.8 ps       364.2 ps
skew over registers, flat          50.0 ps        68.7 ps
skew with the macro clock pins     82.5 ps        68.7 ps
worst neighbour-link hold, flat    123.4 ps       66.5 ps
=================================  =============  =============

The tree estimate is the tap report on the tree stage's database
(``4_htree.odb``) with parasitics from the placement. The flat figures
are those of ``make flat-timing`` in the ``func`` mode, over the 26,460
register clock pins of both levels. The tap report on the final database
(``flow/rqa_top/tap_report.tcl`` on ``6_final.odb`` with its extracted
SPEF) read:

::

   tap            slice          early ps    late ps
   htree_tap_0    u_slice_0         287.2      326.3
   htree_tap_1    u_slice_1         290.3      329.9
   htree_tap_2    u_slice_2         275.3      313.0
   htree_tap_3    u_slice_3         279.0      317.3
   htree_tap_4    u_slice_4         287.2      326.3
   htree_tap_5    u_slice_5         290.2      329.7
   htree_tap_6    u_slice_6         275.2      312.9
   htree_tap_7    u_slice_7         278.1      316.3
   spread at SS: early 15.2 ps, late 17.0 ps, limit 20.0 ps
   spread at FF: early 13.3 ps, late 15.2 ps, limit 20.0 ps

The taps of rows 0 and 1 (slices 0, 1, 4 and 5) arrive 8 to 17 ps after
those of rows 2 and 3 (slices 2, 3, 6 and 7) at SS. The whole flat excerpt and the tap
report of this run are in ``runs/flat_timing_top_route_24.txt``.

``make top-tap-report TAP_STAGE=6_final`` reads the taps on the extracted
final top, and ``make flat-timing`` gives insertion, skew and the link
figures across both levels.

Resets
------

Each reset clears only its own domain.

``rst_n`` (main reset, active low)
   Asserts asynchronously and is released through ``u_reset_sync``. The
   slices take it from the synchronizer through two spine registers each,
   so all eight leave reset in the same cycle. From the rising edge of
   ``rst_n`` until every slice reports ``init_done``, the top holds
   ``burst_ready``, ``req_valid`` and ``grant_ready`` low and ignores
   ``grant_valid``. Initialization ends within 300 cycles. A main reset
   discards all demand and every request in flight, restores every
   configuration word to zero (no burst limit, priority 0) and clears the
   status counters. The scheduler must therefore be reset with the block.
   The APB slave sees the reset through ``u_main_reset_pclk_sync`` on
   ``pclk``, which withdraws ``apb_pready`` at once. An APB access made
   during the reset or the initialization, or in progress when it arrives,
   waits and is performed after the initialization, so a write in progress
   is made again.

``presetn`` (APB reset, active low)
   Asserts asynchronously and is released through ``u_apb_reset_sync`` on
   ``pclk``. It returns the APB slave to idle and leaves the main domain
   unchanged. An access that was waiting is abandoned. If its main-domain
   part had started, that part completes and its response is dropped. The
   slave starts no new access until the acknowledge of the abandoned one
   has fallen.

Slice ``rst_n`` (synchronous, active low)
   Registered once at the slice's edge, so the outputs below follow it one
   cycle later. While it is low, ``upd_credit`` is
   0 and ``cfg_rsp_valid``, ``init_done``, ``cand_out_valid``,
   ``cand_out_hint_valid`` and ``cand_in_ready`` are low, so no port of
   the slice accepts or offers a transfer. After it rises the slice writes
   zero to its four banks (128 cycles) and its configuration words (256
   cycles), then raises ``init_done``. Grants that arrive before
   ``init_done`` are ignored, and a configuration request is held until it.
   ``cand_in_ready`` rises once the reset has ended, because the link
   buffer is then empty.

APB and its crossing
--------------------

APB3 slave on ``pclk``, with a 16-bit byte address and 32-bit data. The
register map is in the interface note. Every crossing between ``clk`` and
``pclk`` is in the APB bridge:

* The ``pclk`` side captures an access and raises a request level, which two
  ``rqa_sync`` stages (``u_sync_access``) carry into ``clk``. The address
  and write data settle a ``pclk`` cycle before the request rises.
* The ``clk`` side performs the access and answers with an acknowledge
  level, which ``u_sync_response`` carries back. Read data and error are
  loaded at least one ``clk`` cycle before the acknowledge rises. They have
  no reset, so they stay still while the acknowledge can be sampled, also
  when a main reset clears the acknowledge.
* ``rst_n`` also reaches ``pclk`` through ``u_main_reset_pclk_sync``. While
  its output is low the slave takes no acknowledge and keeps the access on
  the bus requested, and it is released two ``pclk`` edges after ``rst_n``
  rises. By then the acknowledge of an access that the reset undid has
  drained from ``u_sync_response``, and the request may have risen with its
  address, which the ``clk`` side reads only after its initialization.
* Every path between the two clocks is bounded to one ``clk`` period
  (``set_max_delay -ignore_clock_latency``) with no hold check, because the
  clocks have no fixed phase.

Once the main domain is initialized, an access waits at most one cycle for
its configuration macro and finishes within four slice cycles.

Scan
----

``scan_en`` selects the scan input of every scan flop and ``test_mode``
forces the clock gates open. The ``shift`` mode holds both at 1, and
``func`` holds both at 0. The flops are ASAP7 scan flops (``SDFH`` and, for
falling-edge flops, ``SDFL``), which have only an inverted output, so a
chain inverts exactly when it holds an odd number of flops.

* Slice: four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, of 733, 734,
  733 and 734 flops (2,934 in all), stitched by placement. The slice has one
  clock, so its chains need no lockup latch (``slice_route_25``).
* Top: nine chains. Chain ``s`` (0 to 7) runs from ``scan_in[s]`` through
  slice ``s``'s four chains and a share of the top's own ``clk`` flops to
  ``scan_out[s]``, taking the top's flops along its own path up the spine
  and along the band. Chain 8 holds the ``pclk`` flops. A lockup latch
  (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_*``) stands behind each
  slice's chain, clocked from that slice's tap, and one more where the
  chain passes into the north band. On ``top_route_24`` the eight main
  chains hold 3,296 or 3,297 flops with two latches each, and the APB
  chain 81 flops.
* No chain ends on a synchronizer's first stage.

Shift runs at 100 MHz on ``clk`` and ``pclk``. ``make check-scan-slice``
and ``make check-scan-top`` shift a random stream through every chain of a
database.

Power
-----

Both levels have one supply, ``VDD`` and ``VSS``.

* Slice: M1 and M2 rails along the rows, M5 straps of 0.12 um at a pitch of
  5.4 um, and an M4 and M5 ring that joins the straps over the bank column.
  The M5 straps are the slice's supply pins.
* Top: M5, M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um) straps
  over the spine and the band, and over each slice its own M6 (0.544 um at
  4.32 um, a pair centred on the slice's mid-height) and M7 (0.544 um at
  2.7 um), which join the slice's M5 straps. The M8 straps (2.0 um) take a
  pitch that divides the slice row pitch, so that a pair lies on every
  slice's mid-height. The M9 straps (2.0 um at 6.75 um) are the top's
  supply pins.
* Bumps: one 50 um grid for each rail, each bump with a 16 um pad on the
  nearest M9 strap of its rail, the columns mirrored about the die's centre
  line with ``VSS`` on it and over each slice column's middle and ``VDD``
  halfway between (``flow/lib/bumps.tcl``). Sign-off's IR check takes them
  from ``signoff/rqa_top.bumps.toml``, which ``make bump-sources`` writes
  from the routed top.

The specification's 3% static drop is shared as 1% in the slice and 2% in
the top, because the drops add. Each bank counts 1.2 mW and each
configuration macro 0.6 mW. Figures of the release run of 1.2, all
estimates (the own check takes a stated toggle rate of 0.2 and the
specification's macro power; sign-off takes the macros' typical-only
Liberty power):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - figure
     - VDD
     - VSS
     - run
   * - slice, own check (limit 1%)
     - 0.36%
     - 0.35%
     - ``slice_route_25``
   * - top, own check from the bumps (limit 2%)
     - 0.66%
     - 0.69%
     - ``top_route_24``
   * - both levels, own check (limit 3%)
     - 1.01%
     - 1.04%
     - ``slice_route_25`` under ``top_route_24``
   * - slice, sign-off
     - 0.23%
     - 0.22%
     - ``slice_route_25``
   * - top, sign-off from the bumps
     - 0.97%
     - 0.94%
     - ``top_route_24``

Sign-off counts each slice at its own sign-off power and draws that current
at one node of each slice, where the drop is worst. ``make flat-ir`` runs
the own check on both levels, which counts each slice at 17.85 mW (its
cells at the stated toggle rate and its macros by the specification).

Power at TT on the bench's workload, by sign-off, with the specification's
1.2 mW per bank and 0.6 mW per configuration macro added to the macros'
Liberty power:

=======================  ================  ================  ================
level                    release 1.0       release 1.1       release 1.2
=======================  ================  ================  ================
slice                    36.81 mW          19.90 mW          19.52 mW
top with eight slices    308.97 mW         173.61 mW         171.34 mW
=======================  ================  ================  ================

The 1.0 figures are those of ``slice_route_10`` and ``top_route_12``, the
1.1 figures those of the release run of 1.1 (``slice_route_14`` and
``top_route_15``, ``runs/release_1_1.rst``), and the 1.2 figures those of
the release run of 1.2 (``slice_route_25`` and ``top_route_24``). Since release 1.1 every macro
clock pin sits behind a clock gate, and the macros' clock pins take
5.9 mW of the slice's power instead of 22.9 mW; the top's own cells take
14.4 mW. A slice whose banks and configuration macros are busier than
slice 0 in the workload draws more: each bank read gate that opens in
every cycle adds 1.6 mW to the figure, and each configuration gate
1.0 mW.

Slice budgets by placement
--------------------------

``make budget-report`` reads both levels flat, as ``make flat-timing`` does,
and reads the slice's budgets from ``constraints/rqa_slice.sdc`` itself. For
each of the eight copies it gives, for every port group, the latest and
earliest arrival at the inputs and the external delay that the flat
required time leaves at the outputs, both counted from that copy's mean
flip-flop clock arrival as the slice's constraints count them. It fails on
any figure outside the budget. Arrivals are read at the first cells inside
the slice, so the slice's own wire from the pin is included: the late
figures are a little pessimistic and the early ones a little optimistic. A
path into a lockup latch is timed at the latch's opening edge but may borrow
up to the limit that the timer reports for the latch, and is judged against
that limit. Ports with no timed path (tied ``slice_id``, the test
controls under case analysis, the tied chain inputs of slices 3 and 7) are
listed and not judged.

On the final views of both levels in the release run of 1.2
(``slice_route_25`` under ``top_route_24``) every copy met every budget
at SS and FF. The smallest margins, one for each port group, were:

=======================  =========  ======  ======  ============  ===========
port group               copy       corner  side    figure (ps)   budget (ps)
=======================  =========  ======  ======  ============  ===========
``cand_out_data``        u_slice_4  SS      late    874.4         880
``cand_out_hint_valid``  u_slice_4  SS      late    866.2         880
``upd_credit``           u_slice_0  FF      early   2.4           -20
``init_done``            u_slice_0  FF      early   7.9           -20
``cand_out_valid``       u_slice_4  SS      late    848.2         880
=======================  =========  ======  ======  ============  ===========

At the outputs the figure is the external delay that the flat required
time leaves, and it must not exceed the budget; ``cand_out_data`` of
``u_slice_4`` has 5.6 ps to spare. ``cand_in_data`` reached at most
288.9 ps of its 360 ps.

On ``top_route_9``, whose slice timed its chain outputs at 5 fF,
``cand_in_data`` reached 379.1 ps: the sender's ``BUFx2`` drove up to
28.4 fF across the channel. The slice's constraints now give the chain
outputs 30 fF, and the slice sizes those drivers for it. The slice's macro
paths rest on typical-only views, so these figures are estimates. ``make
budget-report-bad`` gives the spine wires into slice 5's grant byte pins
600 ps (``tests/cases/budget_slow_grant_5.tcl``) and must fail.

Open items
----------

Both levels sign off PASS in the release run, and every own check passes.
The figures on the macros' paths rest on their typical-only views and are
estimates. Hold at FF is the tightest figure (+3.6 ps at the top and in
flat timing in the release run of 1.2), and the slice's ``cand_out_data``
budget has 5.6 ps to spare in ``u_slice_4`` at SS, so a change of the
slices' surroundings should be timed flat again with ``make flat-timing``
and ``make budget-report``.
