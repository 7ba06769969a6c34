Slice, first placement
======================

The full slice (``CAND_DEPTH`` 16) was synthesized, floorplanned, swapped to
scan flops, stitched into four chains and placed on 8 threads with ``make
slice-place``, at commit b788ae5. Timing is at SS with ideal clocks,
placement parasitics, scan flops, clock gates, 5% OCV, 10% on the
typical-only macros and 35 ps uncertainty.

=========================  ===============  ===============
figure                     before repair    after repair
=========================  ===============  ===============
worst setup slack          -194.9 ps        -3.8 ps
total negative slack                        -14.4 ps
failing endpoints          1,461            10
placed cells (taps out)                     26,172
utilization                                 54.0%
=========================  ===============  ===============

Synthesis gave 26,144 cells, 3,382 of them flops, all swapped to ``SDFHx1``.
At the plan's 68 um width the placed slice reached 58.1%, so the outline was
widened to 74.52 um for this run (the sizing record then narrowed it again
for a shorter list).

Every failing path starts at ``cand_in_data`` (360 ps input budget) and ends
in the list entries. The arriving candidate's stamp goes through the 10-bit
modular compare that decides whether the list head is taken, and the pop
then fans out to the shift of every entry in the link cycle::

   Startpoint: cand_in_data[3] (input port clocked by clk)
   Endpoint: u_list.entry_q[846]$_DFF_P_
                         360.0  360.0 v input external delay
      5   10.0   55.2   63.3  778.8 v _24830_/Y (OR4x2_ASAP7_75t_SL)
      7   14.5  105.9   54.6  833.9 ^ _24831_/Y (NAND3x2_ASAP7_75t_SL)
      6   14.7   82.6   38.1 1013.4 ^ _33568_/Y (NOR2x2_ASAP7_75t_SL)
                              1104.6   data arrival time
                                -3.8   slack (VIOLATED)

The slack is within the 60 ps that this stage allows, but the path will lose
more after the clock tree and routing, so the list's pop is moved out of the
link cycle in the RTL. Hold at FF was not judged here, because the input
hold budget is met by repair after the clock tree.

.. image:: images/slice_place_1.png
   :width: 300
