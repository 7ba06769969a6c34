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

The scan shift simulation, four-state reset simulation, flat timing, clock
figures, SLVT and hold-buffer shares and the IR sharing check come with the
clock trees and routing and are not written yet.
