Own checks and the bad inputs they failed on
============================================

Each check that the project writes was run once on a bad input and seen to
fail, as listed here. The sign-off command's own checks are not repeated.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_slice_floorplan.tcl`` (``make slice-check``)
     - ``tests/cases/slice_setup_top_layer_m6.tcl`` as the settings file
     - ``FAIL routing_layers``, exit 1
   * - ``scripts/check_slice_floorplan.tcl``
     - ``tests/cases/slice_bank_facing_west.tcl``, which turns a bank to face
       west in a copy of the placed database
     - ``FAIL macro_orientation`` and three more items, exit 1
   * - ``scripts/check_cell_count.tcl`` (``make count-cells``)
     - the slice's placed database given as the top's
     - ``FAIL the top database holds 0 slice instances, not 8``, exit 1
   * - ``scripts/check_cell_count.tcl``
     - the slice of ``slice_place_1`` (``CAND_DEPTH`` 16) with the top of
       ``top_place_1``
     - ``FAIL whole design is +11.2% from the planned 206000 cells``, exit 1

The checks below came with the clock trees and routing. Each section gives
the bad inputs it was seen to fail on.

Four-state reset simulation
---------------------------

``tb/reset_xcheck_tb.sv`` holds ``rst_n`` low for 64 ``clk`` cycles and
``presetn`` low for 8 ``pclk`` cycles, with every input at a known value, and
releases them. From three edges after each release it samples
``burst_ready``, ``grant_ready``, ``req_valid`` and ``scan_out`` at every
``clk`` edge and ``apb_pready`` and ``apb_pslverr`` at every ``pclk`` edge.
It runs through the bank clear until ``grant_ready`` rises, 64 cycles more,
one APB read of the identification register and 64 cycles after that. Any
sample that is X or Z fails, and so does an init that is not seen within 400
cycles or an APB read that is not completed within 64 ``pclk`` cycles.
Flops start at X, with no ``+initreg`` and no randomization.
``make check-reset`` runs it.

Icarus 13 does not take the RTL as written. It stops on a variable index into
a packed two-dimensional array followed by a part select
(``macro_read_data[read_macro_q][25:22]`` in ``rqa_cfg_port.sv``, lines 122,
123 and 156, and ``bank_result[list_grant_flow_q[1:0]][22:0]`` in
``rqa_cand_list.sv``, lines 129 and 130), and on the assignment of a whole
unpacked array (``entry_q <= entry_next`` in ``rqa_cand_list.sv``, line
357). It also refuses the concurrent ``assert property`` lines with
``disable iff``. The RTL was not changed. The bench therefore runs on the RTL
as yosys elaborates it (``read_slang --keep-hierarchy`` and ``proc``, written
out as Verilog under ``build/own_checks/reset``), with no optimization pass.
The RTL's assertions come through that elaboration as immediate ones, and
any that fires also fails the check. The elaborated form turns ``if`` into
multiplexers, which give X for an X select where the RTL would take the
``else`` branch, so the check is more pessimistic than an RTL simulation.

The macro models come from ``rtl/models`` and the clock gate cell from a
small model in ``tb/clock_gate_cell.v``. Elaboration, compile and run take
about 19 s together.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - RTL as it stands
     - ``init done 238 cycles after the check began``,
       ``443 clk and 49 pclk samples, 0 unknown``, ``reset xcheck: pass``
   * - ``tests/cases/reset_xcheck_no_main_reset.args`` (``rst_n`` never
       asserted), ``make check-reset-bad``
     - ``FAIL 78.204 ns: burst_ready is x`` and the same for ``grant_ready``
       and ``req_valid``, ``FAIL grant_ready is x after 400 cycles, init not
       seen``, ``3366 unknown``, ``reset xcheck: FAIL``, exit 1
   * - ``tests/cases/reset_xcheck_no_apb_reset.args`` (``presetn`` never
       asserted), ``scripts/reset_xcheck.sh`` with the file as argument
     - ``apb_pready`` and ``apb_pslverr`` X, ``202 unknown``, and the
       configuration ports' assertions fire on the unknown APB request,
       exit 1

The check covers one reset of both domains from power-up with idle inputs.
Reset in mid-traffic and a reset of one domain alone are left to the bench
runs ``main_reset`` and ``apb_reset``.

Main reset pulse after initialization
-------------------------------------

``tb/reset_pulse_tb.sv`` runs on the same elaborated RTL as the four-state
reset check (``scripts/reset_pulse.sh``, ``make check-reset-pulse``). It
resets both domains for 64 ``clk`` and 8 ``pclk`` cycles, measures the
cycles from the rise of ``rst_n`` to the rise of ``grant_ready``, waits 64
cycles, and pulls ``rst_n`` low again at a falling edge of ``clk`` for
``+pulse_cycles=`` cycles (four by default, the least the interface note
allows; 0 gives a pulse of a quarter period that spans no rising edge). For
800 cycles after the release it samples ``grant_ready`` just after every
rising edge. It fails when ``grant_ready`` is X, never falls, rises more than
once, or rises sooner after the release than after the first reset, since
every slice clears its banks and configuration again. It covers DR-25 of the
design review. Elaboration and simulation take about 25 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - RTL as it stands, pulse of 4 cycles
     - ``first initialization: grant_ready rose 265 cycles after rst_n
       rose``, ``grant_ready rose 265 cycles after the release``,
       ``reset pulse: pass``
   * - pulses of 3, 2 and 1 cycles (plusarg files outside the repository)
     - ``grant_ready rose 265 cycles after the release``, ``reset pulse:
       pass`` each
   * - ``tests/cases/reset_pulse_no_edge.args`` (a pulse that spans no
       rising edge), ``make check-reset-pulse-bad``
     - ``grant_ready rose 6 cycles after the release``, ``grant_ready rose
       265 cycles after the release``, ``FAIL grant_ready rose 2 times after
       the pulse, once expected``, ``reset pulse: FAIL``, exit 1

The pulse's low phase reaches the slices through the synchronizer's
asynchronous assertion, so any pulse that spans a rising edge keeps the
synchronizer's output low for three edges and the slices are reset before the
top's init flops are released. Only a pulse between two rising edges gives
the two edges that let the top sample the slices' old init done. The
interface note's four cycles keep a margin over that.

Scan shift simulation
---------------------

``scripts/scan_shift_check.sh`` takes a database, writes its netlist with
``write_verilog`` (taps and other cells without a signal pin left out, in
``scripts/scan_netlist.sh``) and traces every chain from ``scan_in[i]`` with ``scripts/scan_chains.tcl``. The
trace passes through buffers, inverters and lockup latches and fails when a
chain does not reach ``scan_out[i]``, passes any other cell, or when a scan
flop of the level lies on no chain. For each chain it gives the expected
shift delay, counted in half cycles so that falling-edge flops and latches
add only what they hold, and the expected polarity. ``SDFHx1`` has only
``QN``, so a chain must invert exactly when it holds an odd number of flops.
Inverters on the links are listed but not counted in the expected polarity,
so an odd number of them fails.

``tb/scan_shift_tb.sv`` then drives a random stream into every chain at once
with ``scan_en`` and ``test_mode`` at 1 and a 100 MHz shift clock on ``clk``
(and ``pclk`` at the top), for the longest chain plus 256 cycles. Each
chain's output must equal its input delayed by the expected cycles and with
the expected polarity at every sample after the delay. On a mismatch the
bench searches for the delay and polarity that the chain does show. The
simulator is Icarus, four-state, with cell models that yosys writes from the
platform's typical Liberty files for every threshold voltage, the clock gate
model of ``tb/clock_gate_cell.v`` and the macro models of ``rtl/models``.
Inputs other than the clocks, resets, scan ports and test controls are left
unconnected, so they are Z in the simulation.

At the top, ``scripts/scan_chains.tcl`` takes each slice chain whole from the
table it wrote for the slice database, and the slice netlist is simulated
inside the top. ``make check-scan-slice`` and ``make check-scan-top`` run
the most advanced database of each level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - ``build/rqa_slice/3_place.odb``
     - four chains of 786, 786, 786 and 787 flops, no latches or
       inverters, ``pass chain 3: 787 cycles, inverted``,
       ``scan shift: pass`` (about 80 s)
   * - ``build/rqa_slice/4_cts.odb``
     - the same four chains, ``scan shift: pass``
   * - ``tests/cases/scan_link_inverted.tcl`` on the slice,
       ``make check-scan-bad``
     - ``1 inverters on links`` on chain 1, ``FAIL chain 1: 257 of 257
       samples differ from 786 cycles, true``, ``chain 1 shows 786 cycles,
       inverted``, ``scan shift: FAIL``, exit 1
   * - ``tests/cases/scan_enable_open.tcl`` on the slice,
       ``make check-scan-bad SCAN_CASE=tests/cases/scan_enable_open.tcl``
     - ``FAIL chain 2: 257 of 257 samples differ``, ``chain 2 shows no
       delay and polarity, last samples x x x x``, exit 1
   * - ``build/rqa_top/3_place.odb`` with the slice's ``4_cts.odb``
     - ``FAIL chain 0 from scan_in[0] ends after 3145 flops without
       reaching scan_out`` for chains 0 to 7, ``FAIL 0 of 0 scan flops of
       this level lie on a chain``, exit 1

The top fails because its flow neither swaps its flops for scan flops nor
stitches its chains yet, which the trace shows: each top chain enters its
slice's four chains and stops at the slice's ``scan_out[3]``. The top's
simulation has therefore not been run. Its netlist with eight slices is
about nine times the slice's and its chains about four times longer, so the
target allows the simulation two hours, which is an estimate from the slice's
run. The final databases did not exist when these runs were made.

Exit from scan shift
--------------------

``tb/scan_exit_tb.sv`` holds two instances, A and B, of the slice's netlist
(``scripts/scan_exit_check.sh``, ``make check-scan-exit``, with the database
in ``CHECK_SLICE_ODB``). The netlist, the chain table and the cell models
come from the same steps as in the scan shift check
(``scripts/scan_netlist.sh``), with the clock gate model and the macro
models. The simulator is Verilator, which is two-state, so every register,
latch and macro word starts at a random value (``--x-initial unique`` and
``+verilator+rand+reset+2``), and the values differ between A and B. It
covers DR-31 of the design review. The run goes as follows:

#. Shift. With ``scan_en`` and ``test_mode`` at 1, a random stream goes into
   every chain of A and its complement into B, for the longest chain plus
   64 cycles. Every sample of each ``scan_out`` after the chain's delay must
   equal the input with the chain's polarity, and B's must be the
   complement of A's. At the end every scan flop holds opposite values in
   A and B.
#. Exit. In the next cycle ``scan_en``, ``test_mode`` and ``rst_n`` fall
   together, and ``rst_n`` stays low for four cycles, the least that the
   interface note allows. A configuration read is presented at the second
   rising edge with ``rst_n`` high, the first after the slice's own reset
   register lets go, and waits through the initialization.
#. Traffic, 4,000 cycles after ``init_done``. Records come in a third of
   the cycles, a quarter of them with a second record on lane 1, and go
   out only against the eight credits, with each returned credit taken a
   cycle late, the least delay that the spine's registers give it. Lane 1
   carries only queue depths, which keeps out the same-flow pair with a
   piggyback in lane 1 that the extractor never sends. Grants come in a
   quarter of the cycles. Configuration reads and writes go one at a time. Three quarters of the
   flows come from 16 chosen at random and the rest from all 512.
   Candidates from slice 3 are held until taken, with a hint at least as
   high as the candidate's priority. The north side takes a candidate in
   three cycles of four, with stalls of 20 to 80 cycles now and then.
#. Readout. Every configuration word is read, then written with no burst
   limit. Each flow then gets two piggybacks, one record every four cycles
   so that the list drops none. The request of the first (1 byte) shows a
   demand of 0 or more, and that of the second (4,194,302 bytes) shows a
   credit. The north side takes every candidate.

From the cycle in which ``rst_n`` rises, ``init_done``, ``upd_credit``,
``cfg_rsp_valid``, ``cand_in_ready``, ``cand_out_valid`` and
``cand_out_hint_valid`` are compared in every cycle, and ``cfg_rsp_rdata``,
``cand_out_data`` and ``cand_out_hint_prio`` wherever their valid is high
in A. ``scan_out`` is not compared after the shift, because its last flop
on each chain may hold a word that no valid qualifies. Any difference
fails. So does a shift sample that is wrong, no ``init_done`` within 400
cycles, a configuration access unanswered 16 cycles after ``init_done``,
or traffic that missed a port (no record, grant, write or incoming
candidate, fewer than 1,024 configuration responses or fewer than 512
requests in the demand readout).

The script runs eight seeds (``SCAN_EXIT_SEEDS``), each with other scan
contents, start values and traffic. The netlist, a Verilator build on two
threads (about 80 s) and the eight runs take about 2 minutes. The bad input
``tests/cases/scan_exit_stamp_no_reset.tcl`` (``make check-scan-exit-bad``)
copies the database and puts an AO21 ahead of the D input of the top bit
of the candidate list's age counter (``u_list.time_q[13]``), which feeds
the flop's own value back while the reset is active. That bit then keeps
what the shift left in it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - final slice database built at 20d7a80 (the commit of
       ``slice_route_12``), ``make check-scan-exit``
     - four chains of 786, 787, 786 and 787 flops, on every seed ``init_done
       257 cycles after the reset`` and ``scan exit: pass``, for seed 1
       ``seed 1: 13426 cycles compared, 2770 records, 990 grants, 618
       configuration writes, 617 reads, 1235 responses`` and ``718
       candidates taken from the south, 3076 sent north, 1024 of them in
       the demand readout``, then ``scan exit: pass on 8 seeds``, exit 0
       (1 min 52 s)
   * - the same database with ``tests/cases/scan_exit_stamp_no_reset.tcl``,
       ``make check-scan-exit-bad``
     - for seed 1 ``FAIL cycle 268 after reset: cand_out_data differs, A
       0150bac8a1080210, B 0150bac8a1080010`` (bit 9 of the stamp, the
       counter's bit 13) and ``FAIL 4440 output mismatches between the two
       instances``, ``scan exit: FAIL`` on every seed with 3,920 to 4,440
       mismatches, then ``FAIL scan exit of ... on 8 of 8 seeds``, exit 1
       (1 min 59 s)

``make check-bad-inputs`` now also takes ``check-scan-exit-bad``, whose
verdict is the bench's count of output mismatches. On this database it
printed ``pass check-scan-exit-bad failed as it must`` and ``pass`` for the
other five targets (4 min).

What the check does not cover:

- The top. Its own flops, chain 8 on ``pclk`` and the APB bridge are not
  simulated after shift.
- Any other exit. ``rst_n`` low through the shift, or function cycles
  between the shift and the reset, were not run.
- Correctness. The check compares two instances and no reference, so a
  value that the initialization leaves wrong but always the same passes.
  The function is the bench's job.
- State that shows only after the run's 13,400 cycles or through sequences
  that this traffic does not make. The reset sweep below lists 29 flops
  whose lost reset the check did not see.
- A demand word only shows through its requests (bytes, clipped and the
  applied-grant count), and the stored request type is overwritten by the
  readout's own records before it shows.
- Four-state values and timing. The netlist is simulated without delays.

Reset sweep
~~~~~~~~~~~

To see what the check can find, ``make scan-exit-sweep`` takes the reset
away from one flop at a time. ``tests/cases/scan_exit_reset_sweep.tcl``
puts the same AO21 ahead of every flop with a synchronous reset, 96 in all
(every one but the per-flow flags, of which those of flows 0 and 1 take
part), each behind an input of its own, so one Verilator build serves every
flop. Each flop runs on the eight seeds until one of them fails. This is a
measurement and has no limit. It took 10 min 31 s.

It printed ``reset sweep: 67 of 96 flops detected``. By unit:

.. list-table::
   :header-rows: 1
   :widths: 25 12 13 50

   * - unit
     - flops
     - detected
     - not detected
   * - initialization (``u_init``)
     - 9
     - 9
     -
   * - sweep (``u_sweep``)
     - 12
     - 12
     -
   * - input buffer (``u_input``)
     - 9
     - 8
     - ``grant_valid_q``
   * - candidate list (``u_list``)
     - 31
     - 25
     - ``list_grant_valid_q``, ``list_insert_valid_q``, ``popped_q[0]``,
       ``popped_q[1]``, ``time_q[0]``, ``valid_q[12]``
   * - configuration port (``u_cfg``)
     - 5
     - 4
     - ``waited_q``
   * - chain stage (``u_chain``)
     - 9
     - 5
     - ``hint_priority_q[0]`` to ``[3]``
   * - issue (``u_issue``)
     - 5
     - 3
     - ``modify_grant_valid_q``, ``modify_insert_valid_q``
   * - flow flags (``u_flags``)
     - 7
     - 1
     - ``set_valid_q``, ``clear_request_valid_q``, ``reported_q`` and
       ``clipped_q`` of flows 0 and 1
   * - bank pipelines (``g_bank``)
     - 9
     - 0
     - ``valid_q`` and ``forward_q`` of all four, ``clear_q``

All but one of the flops found showed by cycle 357 after the reset, within
100 cycles of ``init_done``, and the issue stage's ``phase_q[2]`` at cycle
841. Thirteen showed only on seeds 2 to 4, among them ``time_q[1]`` and six
list entries. That ``time_q[0]`` never showed is expected, because an
offset of one cycle changes a stamp only for an insert in the cycle in
which the stamp steps.

The sweep does not tell a flop whose reset has no effect after the
initialization from one whose effect this traffic does not reach, and we
have not traced the flops that went unseen one by one. The hint priority
is a data field, compared only with its valid, so its flops were not
expected to show.

SLVT and hold-buffer shares
---------------------------

``scripts/check_cell_shares.tcl`` reads one level's database. The SLVT share
is the number of cells whose master ends in ``_SL`` over all standard cells
of the level. Slice instances, macros, taps, fillers, decaps and end caps
are left out of both counts, so at the top only the top's own cells count.
The limit is the specification's 25%. The hold-buffer share is the area of
the cells that hold repair inserted over the area of the same standard
cells. OpenROAD's ``repair_timing -hold`` names them ``hold`` followed by a
number (382 ``HB4xp67`` cells named ``hold*`` in the slice after the clock
tree), and the check takes them by that prefix. A delay cell (``HB*`` or
``DLY*``) under any other name fails the check, because the prefix would
not count it. The limit is the specification's 10%, and the share must stay
under it. ``make check-shares-slice`` and ``make check-shares-top`` run it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - ``build/rqa_slice/3_place.odb``
     - ``109 of 22825 cells are SLVT, 0.48%``, ``0 hold buffers``
   * - ``build/rqa_slice/4_cts.odb``
     - ``127 of 23980 cells are SLVT, 0.53%``, ``382 hold buffers, 38.99 of
       3367.67 um2 cell area, 1.16%``
   * - ``build/rqa_top/3_place.odb``
     - ``4013 of 19523 cells are SLVT, 20.56%``, ``0 hold buffers``
   * - ``tests/cases/cell_shares_slvt_and_hold.tcl`` on the slice's
       ``4_cts.odb``, which moves every other RVT cell to its SLVT twin and
       adds unconnected hold buffers worth 15% of the cell area,
       ``make check-shares-bad``
     - ``FAIL slvt-share 10574 of 28310 cells are SLVT, 37.35%``,
       ``FAIL hold-share 4712 hold buffers, 480.91 of 3809.59 um2 cell
       area, 12.62%``, exit 1

The placed databases have no hold repair yet, so their hold share is zero
by construction. The figures on the routed and final databases are still to
be taken.

``make check-bad-inputs`` runs the three ``-bad`` targets and passes only
when each fails with its own check's verdict. It printed ``pass`` for all
three (about 2 minutes).

Flat timing and clock figures
-----------------------------

``scripts/flat_timing.tcl`` times both levels flat in OpenSTA (``sta``). It
reads the slice's netlist and the top's, links ``rqa_top``, reads the top's
SPEF and the slice's SPEF once for each of ``u_slice_0`` to ``u_slice_7``
(``read_spef -path``), then the top's constraints of one mode, with
propagated clocks. Each session loads one corner, because with several
loaded the fast view gets slow delays. ``make flat-timing`` (from
``scripts/flat.mk``) runs four sessions, two at a time: setup and hold at SS
and hold at FF, in ``func`` and in ``shift``. Each writes
``flat_MODE_CORNER.txt`` with its verdicts, the 20 worst paths of each check
and a table of the neighbour links under ``build/flat/SOURCE``.

A session fails on any of these:

* a slice instance that is not linked to the slice netlist, or any black box
  other than a tap, filler or decap cell;
* a net that drives a load and has no parasitics, or has only part of them;
* an unconstrained endpoint, as ``check_setup -unconstrained_endpoints``
  lists them, unless only the scan inputs reach it in ``func`` (the SDC
  takes their paths as false there) or only ``test_mode`` reaches it in
  ``shift``; such endpoints are listed;
* negative setup or hold slack, with the worst and total figures printed;
* a neighbour link without a timed path, or with negative hold slack;
* in ``func``, an insertion delay above 595 ps, a skew above 100 ps or a tap
  spread above 20 ps.

In ``shift`` the session leaves ``test_mode`` free after reading the SDC.
OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
the SDC's case analysis every register behind a clock gate was untimed;
with ``test_mode`` free both of its values are timed.

The neighbour links are the chain links of both columns and the merge
links, 16 in all. In the RTL the chain runs north, so slice ``s+1`` drives
``cand_in_*`` of slice ``s``, and ``cand_in_ready`` of slice ``s`` returns
to ``cand_out_ready`` of slice ``s+1``. Slices 0 and 4 drive ``u_merge``,
which returns ``column_ready`` to their ``cand_out_ready``. Each link is
found through the receiving pins, and its start must lie in the sending
slice.

The clock figures are taken with the derates removed, since they stand for
OCV in the checks above. Insertion is the latest ``clk`` arrival at a
register or macro clock pin. Skew is the latest minus the earliest
flip-flop arrival, given without and with the 48 macro clock pins. The
lockup latches are listed with their earliest and latest arrival but not
judged: a latch is open while the clock is low, so the segment after it
has half a period of hold margin. Clock gates are no
sinks and are left out. A slice's ``clk`` pin has no timing node of its own,
so its tap arrival is read at the first cells inside the slice on its clock
net.

The routed databases did not exist when this was run. ``FLAT_SOURCE=cts``
reads the slice's ``4_cts.odb`` and the top's ``4_htree.odb``, with netlists
and placement-estimated SPEF written from them by
``scripts/flat_estimated_views.tcl``. The slice's macro views are typical
only. Every figure below is therefore an estimate. One session took about
230 s and 2.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - trees of both levels, ``make flat-timing FLAT_SOURCE=cts``
     - ``FLAT FAIL`` in all four sessions. ``func`` at SS: setup worst
       -76.6 ps (``u_reset_sync.sync_q`` to ``g_spine[0].u_spine.pair1_credit_q[3]``),
       hold worst -40.0 ps (``grant_bytes[20]`` to ``u_hub.grant_bytes_q[20]``),
       ``pass neighbour-hold 16 links, worst hold 202.0 ps``,
       ``pass insertion 482.6 ps``, ``pass skew 96.4 ps``,
       ``pass tap-spread 5.4 ps``. ``func`` at FF: hold worst -39.3 ps,
       worst link 94.7 ps (``ready, merge to slice 0``), insertion 309.0 ps,
       skew 67.7 ps, tap spread 5.2 ps. ``shift``: hold worst -37.1 ps (SS)
       and -39.3 ps (FF).
   * - ``tests/cases/flat_late_tap_1.tcl``, which gives the wire from slice
       1's tap into the slice 400 ps, ``make flat-timing-bad``
     - ``FAIL neighbour-hold 16 links, worst hold -278.3 ps`` (``slice 2 to
       slice 1``, and -216.9 ps on ``ready, slice 0 to slice 1``),
       ``FAIL insertion 708.8 ps``, ``FAIL skew 467.5 ps``,
       ``FAIL tap-spread 405.0 ps``, exit 1
   * - ``tests/cases/flat_slice_renamed.v`` as the slice netlist, whose
       module has another name, ``make flat-link-bad``
     - ``FAIL linked-slices 0 of 8 slice instances linked``, ``FAIL
       unlinked-instances 8 instances without a cell``, ``FAIL parasitics``
       on the slices' pins, and the link table stops with ``find_timing_paths
       command failed``, exit 1
   * - ``tests/cases/flat_slow_tap_5.tcl``, which gives the wire from slice
       5's tap 30 ps, ``make flat-clocks-bad``
     - ``FAIL skew 114.5 ps``, ``FAIL tap-spread 35.1 ps``, with every link
       still passing, exit 1

Besides those, each session on these inputs failed on three things that are
not timing figures:

* 45 drivers with a load had no or only part of their parasitics (of 3,937
  unannotated and 14 partly annotated drivers reported, the rest driving
  nothing). They are the top's H-tree nets (``htree_pair_0``,
  ``htree_row_0`` and others), which ``estimate_parasitics -placement`` left
  out. They are timed with no wire,
  so the tap arrivals above are early. The extracted SPEF of the routed top
  must cover them.
* In ``func``, 8 unconstrained endpoints: the first flop of each slice's
  chain 0 (``g_bank[0].u_bank.result_q[6]``, pin ``SI``), which only the
  top's ``scan_in`` ports reach. The ``func`` constraints set a false path
  from those ports, so OpenSTA propagates no arrival to these pins.
* In ``shift``, 8,696 unconstrained endpoints: the flops behind the slices'
  clock gates (``u_cfg.u_request_gate`` and others). With ``test_mode`` held
  at 1 the ``ICGx1`` passes no rising edge in OpenSTA, so these registers
  are not timed in ``shift`` by this check.

The setup miss is the reset fan-out to the spine's credit registers, and the
hold misses are ports into the top's input registers and top-to-spine paths
at FF. They lie in the top's own logic at the tree stage, before routing and
hold repair. The routed views are to be run with ``make flat-timing``, which
reads ``build/rqa_slice/6_final.v``, ``build/rqa_slice/6_final.spef``,
``build/rqa_top/6_final.v`` and ``build/rqa_top/6_final_SS.spef`` (or
``_FF``).

Changes of a5aeaa1
~~~~~~~~~~~~~~~~~~~

Skew over flip-flops only, ``test_mode`` free in ``shift``, and endpoints
that only the static inputs reach listed rather than failed came in at
commit a5aeaa1. Its sessions and bad inputs ran on the top of the ECO
trial (``runs/top_eco_1.rst``) with the final views of ``slice_route_3``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - ``func`` at SS, the views as they stand
     - ``9 unconstrained endpoints reached only from scan_in*`` (the first SI
       of each slice's chain and of the APB chain), ``pass unconstrained 0
       unconstrained endpoints``, setup +9.5 ps, hold +11.1 ps
   * - ``shift`` at SS
     - ``144 unconstrained endpoints reached only from test_mode`` (the SE
       pins of the slices' clock gates), ``pass unconstrained``, setup
       +877.2 ps, hold +11.1 ps; 8704 were unconstrained before
   * - ``tests/cases/flat_unconstrained_grant.tcl``, which puts the grant
       byte inputs under a false path, ``make flat-unconstrained-bad``
     - ``FAIL unconstrained 22 unconstrained endpoints``
       (``u_hub.grant_bytes_q[0]`` and on), ``FLAT FAIL func SS``, exit 1
   * - ``tests/cases/flat_late_tap_1.tcl``, ``make flat-timing-bad``
     - ``FAIL skew 472.1 ps over 28066 register clock pins at FF``, ``FAIL
       insertion 745.7 ps``, ``FAIL tap-spread 403.5 ps``, ``FAIL
       neighbour-hold``, ``FLAT FAIL func FF, 6 items``, exit 1

Static IR drop across both levels
---------------------------------

``scripts/flat_ir.tcl`` runs ``analyze_power_grid`` on each level's
database, for ``VDD`` and ``VSS``, at 0.7 V with the typical Liberty.
``make flat-ir`` runs the slice and then the top. Cell power comes from a
stated toggle rate of 0.2 of the clock on every net (``set_power_activity
-global``), with the clocks at their own rate. Each bank is given 1.2 mW and
each configuration macro 0.6 mW with ``set_pdnsim_inst_power``, in place of
their Liberty power.

The slice is fed where the top feeds it: the sources are the top's M5 to M6
vias over each slice, read from the top's database and taken into the
slice's coordinates. Copies whose vias fall alike share one run, which gave
four source sets (each east slice matches the west slice of its row).
The top is fed at bumps on a 50 um grid for each rail, the two rails offset
by half a pitch, with a 16 um pad on the nearest M9 strap of the bump's
rail. Each slice is given the slice's total power. M8 and M9 take the
extraction rules' resistance (``set_layer_rc``). The limits are the
specification's 1% in the slice, 2% in the top and 3% for the two together,
where the sum takes the slice's worst drop and the top's worst drop.

OpenROAD joins a hardened block's current to one node that it ties, through
1 mOhm, to each of the block's M5 strap pins at the height of the block's
centre (seen in ``write_pg_spice``). The top's figure therefore has each
slice's whole current running along its M5 straps to that row, which the
slice's own run counts again from the real vias. The top's figure and the
sum are pessimistic by that much. The top's drop at its own cells is printed
as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - ``build/rqa_slice/4_cts.odb`` and ``build/rqa_top/4_htree.odb``,
       placement parasitics, ``make flat-ir FLAT_SOURCE=cts``
     - ``slice power 18.24 mW: cells 12.24 mW``, ``pass slice VDD 2.90 mV,
       0.41%``, ``pass slice VSS 3.61 mV, 0.52%``, ``top power 159.19 mW:
       own cells 13.27 mW``, ``FAIL top VDD 28.00 mV, 4.00%`` (22.73 mV at
       the top's own cells, 48 bumps), ``FAIL top VSS 36.00 mV, 5.14%``
       (30.12 mV, 36 bumps), ``FAIL slice and top VSS 39.61 mV, 5.66%``,
       exit 1
   * - ``tests/cases/ir_slice_north_feed.tcl``, which keeps only the vias
       over the slice's north 10 um, with
       ``tests/cases/ir_top_north_bumps.tcl``, which keeps only the bumps of
       the north band, ``make flat-ir-bad``
     - ``FAIL slice VDD 483.00 mV, 69.00%`` from 15 to 30 sources,
       ``FAIL slice VSS 473.00 mV``, ``FAIL top VDD 1150.00 mV, 164.29%``
       from 4 bumps, ``FAIL top VSS 1080.00 mV`` from 3 bumps, and both
       sums, exit 1

The solver is linear, so a drop beyond the supply is only a measure of the
fault. The top's 2% is missed on the tree-stage databases at both rails.
Neither the workload's activity nor the routed wiring was used. The figures
rest on the stated toggle rate and on placement parasitics, and are
estimates. The
top's solver counted 155 mW where the power report gave 159.19 mW, and the
cause of the difference was not looked into.

The top's M5 straps are now taken as nearly ideal in the top's solve
(``set_layer_rc -layer M5 -resistance 1e-7``), since the slice's own run
already counts its straps from the real vias, and ``global_connect`` joins
the 776 supply pins of the H-tree's cells that the tree database left open,
which were the missing 5 mW. A layer-by-layer trial, each layer in turn made
nearly ideal in the ``VDD`` solve, had shown M5 as by far the largest term
(27.97 mV at the slices, 4.71 mV with M5 ideal, 14.28 mV with M7 ideal).
The grid's M8 and M9 straps went from 1.6 um at 27 um pitch to 2.0 um at
13.5 um. On copies of the same tree databases, with the grid rebuilt on the
copy by ``pdngen``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - case
     - top VDD
     - top VSS
     - with slice VDD
     - with slice VSS
   * - former script and grid
     - 4.00%
     - 5.14%
     - 4.50%
     - 5.55%
   * - M5 taken as ideal, pins joined, former grid
     - 1.30%
     - 1.37%
     - 1.80%
     - 1.78%
   * - the same with the new M8 and M9
     - 0.98%
     - 0.91%
     - 1.48%
     - 1.32%

``make flat-ir-bad`` still fails at both levels on the same bad inputs
(top 5.74% and 8.50%). Taking M5 as ideal also removes the resistance of
the top's own short M5 segments, worth about 1.35 mV at the top's cells, and
makes each slice's drop at the top an average over its vias. The new grid has
been through the top's floorplan, placement and routing stages, but not yet
through DRC, and sign-off's own IR check has not run on the top.

Own checks on the routed databases of both levels
-------------------------------------------------

Run on ``top_route_5`` and the slice under it (``slice_route_3``), both
final databases with their extracted SPEF, in a checkout at 28b08f0. The
bad-input runs listed above were not repeated on these databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it printed
   * - ``make check-shares-top``
     - ``pass slvt-share 4180 of 21470 cells are SLVT, 19.47%``, ``pass
       hold-share 932 hold buffers, 67.94 of 3122.22 um2 cell area, 2.18%``
   * - ``make check-shares-slice``
     - ``pass slvt-share 418 of 24064 cells are SLVT, 1.74%``, ``pass
       hold-share 408 hold buffers, 41.61 of 3380.46 um2 cell area, 1.23%``
   * - ``make count-cells`` (placed databases)
     - ``slice 23273 cells, top 19903 cells, whole design 206087 cells,
       +0.0% against 206000``, pass
   * - ``make slice-check`` and the same script on ``6_final.odb``
     - utilization 54.1% placed and 55.9% final, all items pass
   * - ``make check-scan-slice``
     - four chains of 786, 786, 786 and 787 flops, 1043 shift cycles,
       ``scan shift: pass``
   * - ``make check-scan-top``
     - nine chains (eight of 3494 to 3498 flops through the slices' chains
       with two lockup latches each, and the APB chain of 81), 3754 shift
       cycles, ``scan shift: pass``
   * - ``make check-reset``
     - 443 clk and 49 pclk samples, 0 unknown, ``reset xcheck: pass``
   * - ``make flat-ir``
     - slice 2.93 mV (0.42%) VDD and 3.26 mV (0.47%) VSS; top 6.43 mV
       (0.92%) from 48 bumps and 5.85 mV (0.84%) from 36 bumps; together
       1.34% and 1.30%: ``IR PASS`` at both levels. Slice power 18.42 mW
       with the macros at the specification's 6.00 mW; top 161.55 mW.
   * - ``make flat-timing``, func, SS
     - setup +12.7 ps, hold +11.1 ps, insertion 511.9 ps, tap spread
       12.8 ps: pass; skew 240.6 ps: FAIL; 9 unconstrained endpoints: FAIL
   * - ``make flat-timing``, func, FF
     - hold -30.9 ps, 228 endpoints: FAIL; skew 159.4 ps: FAIL;
       insertion 351.6 ps and tap spread 10.8 ps: pass
   * - ``make flat-timing``, shift, SS and FF
     - setup +877.0 ps, hold +11.1 ps at SS and -30.9 ps at FF; 8704
       unconstrained endpoints: FAIL

Neighbour hold paths, every chain link and the merge link, all timed, worst
124.3 ps at SS and 68.3 ps at FF (slice 4 into the merge). The skew figure
takes every register clock pin, the lockup latches among them: its early
end is ``scan_lockup_slice_6`` at 271.3 ps (SS), and its late end a slice
bank register at 511.9 ps. The figure without the latches was not
computed. The hold misses at FF are the ones of the top's own timing (the
band into the spine, ``runs/top_route_5.rst``). The unconstrained
endpoints are the known gaps of the flat script: in func mode the first SI
of each slice's chain and one APB scan input; in shift mode the flops
behind test-enabled clock gates, which OpenSTA leaves untimed.

The own IR figures differ from the sign-off's top IR check (4.54% and
4.38%): that check feeds the grid over the 13 M9 pin shapes of each rail,
not the bumps, and counts each slice at the 36.82 mW of its own sign-off
run, whose macros take their Liberty power (29.7 mW of it), where the own
check takes the specification's 1.2 mW per bank and 0.6 mW per
configuration macro.

Slice of slice_route_5
~~~~~~~~~~~~~~~~~~~~~~

On the final database of ``slice_route_5``: ``make check-shares-slice``
printed ``pass slvt-share 274 of 24557 cells are SLVT, 1.12%`` and ``pass
hold-share 830 hold buffers, 84.68 of 3433.87 um2 cell area, 2.47%``;
``make check-scan-slice`` shifted the four chains (786, 786, 786 and 787
flops) in 1043 cycles, ``scan shift: pass``; the floorplan check passed
every item, with 56.5% of the core (54.1% placed). The top's own checks
were not rerun, since the top on this slice has no final database.

Hand-off views and slice budgets by placement
---------------------------------------------

``make handoff`` (``scripts/handoff.mk``) writes the views of both levels
into ``build/handoff/`` from the final databases, and its last step,
``scripts/handoff_check.sh``, fails on any view that is missing or empty
and otherwise writes ``MANIFEST.txt``. The slice part ran on the final
database of ``slice_route_5`` (about 4 minutes, one thread), the top part on
the first final database of ``top_route_6``'s build once its ECO stage had
completed (about 1.5 minutes). When the ECO stage ran again and wrote a new
final database, ``make handoff`` wrote the top's views again and left the
slice's as they were (``up to date``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - ``make handoff-slice`` before the top's final database existed, then
       ``make handoff``
     - ``handoff check: pass, 9 views in build/handoff``, then ``FAIL
       handoff top: build/rqa_top/6_final.odb is missing or empty; make
       top-final writes it``, exit 2
   * - ``make handoff`` on both final databases
     - ``handoff check: pass, 15 views in build/handoff``
   * - ``tests/cases/handoff_empty_ff_liberty.sh``, a copy of the views
       with an empty FF model, ``make handoff-bad``
     - ``handoff check: FAIL rqa_slice_FF.lib is empty``, ``FAIL 1 of 9
       views missing or empty``, exit 2

The slice models written for the hand-off are identical to the top's own
views of the same database (``build/rqa_top/slice``). The hand-off slice
SDC for ``func``, read alone in ``sta`` with the hand-off netlist and SPEF
at SS, gave setup +17.4 ps, as sign-off does, and hold +22.4 ps at SS.

``scripts/budget_report.tcl`` (``make budget-report``, from
``scripts/flat.mk``) reads both levels flat as the flat timing does, takes
the slice's budgets from ``constraints/rqa_slice.sdc`` in ``func`` mode,
and for each of the eight slice copies gives the worst late and early
figure of every port group against them, at SS and at FF, one session a
corner. It fails on any figure outside a budget.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what it printed
   * - final slice of ``slice_route_5`` under the tree database of
       ``top_route_6`` (placement-estimated top parasitics),
       ``FLAT_SOURCE=cts`` with the slice's final netlist and SPEF, the
       first version, which read an output's required time at its driver
     - ``FAIL u_slice_N scan_out late 758.7 ps against 700 ps`` for all
       eight copies, ``BUDGET FAIL SS, 8 group figures``. The driver's
       slack is that of the path into the top's lockup latch, timed at the
       latch's opening edge, half a period early.
   * - the same views, required times from the worst path through each
       port, a path into a latch allowed half a period of borrow
     - ``BUDGET PASS SS`` and ``BUDGET PASS FF``; ``scan_out`` late at
       most 320.9 ps (about 18 minutes for both sessions)
   * - final views of both levels (``make budget-report``), a path into a
       latch allowed the borrow limit that ``report_checks`` gives for it
       (552.8 ps at SS on the tree views)
     - ``BUDGET PASS SS`` and ``BUDGET PASS FF`` (about 27 minutes)
   * - ``tests/cases/budget_slow_grant_5.tcl``, which gives the spine wires
       into slice 5's grant byte pins 600 ps, on the final views,
       ``make budget-report-bad``
     - ``FAIL u_slice_5 upd_grant_bytes late 992.0 ps against 700 ps``,
       ``BUDGET FAIL SS, 1 group figures outside the slice's budgets``,
       exit 2 (on the tree views, with the first required-time rule, the
       same case printed 985.4 ps)

Two sessions on the final views stopped with ``FAIL report stopped: no
time borrow reported on the latch path through u_slice_0/scan_out[3]``,
because the latch's report was not captured (the command ran in a scope
without the pin's variable). The check stopped as it must, and the
capture was fixed before the passing run. A session of the report takes
10 to 25 minutes, most of it in one path search for each output bit.
