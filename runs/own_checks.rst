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

Scan shift simulation
---------------------

``scripts/scan_shift_check.sh`` takes a database, writes its netlist with
``write_verilog`` (taps and other cells without a signal pin left out) and
traces every chain from ``scan_in[i]`` with ``scripts/scan_chains.tcl``. The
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
