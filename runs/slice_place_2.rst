Slice and top, placement after the list and sizing changes
==========================================================

The slice RTL changed after ``slice_place_1``: the list applies a pop one
cycle after the chain stage takes it, so the arriving candidate's compare no
longer fans out to the shift of every entry, the configuration request is
registered before it enables its clock gate, and ``CAND_DEPTH`` is 12 from
the sizing runs. The outline is 69.66 um by 140.40 um. Both levels were
placed again with ``make slice-place`` (8 threads) and ``make top-place``
(4 threads), at commit 798b5aa.

==============================  =================  =================
figure                          ``slice_place_1``  this run
==============================  =================  =================
slice cells, placed (taps out)  26,172             23,221
slice utilization               54.0%              54%
slice WNS at SS, after repair   -3.8 ps            +0.6 ps
slice TNS                       -14.4 ps           0
slice WNS before repair         -194.9 ps          -138.4 ps
top cells, placed               19,686             19,690
top WNS at SS                   +38.5 ps           +21.4 ps
top die                         188.35 x 612.90    178.74 x 612.90
whole design, placed            229,062            205,458
==============================  =================  =================

Before repair the worst path still starts at ``cand_in_data``, but it now ends
at the chain's output register (``u_chain.out_q``), through the 10-bit stamp
compare and the 58-bit select, and repair closes it. After repair the worst
paths run from the
list stage's registered insert flow through the CAM compare into the entry
registers, and from the chain's output register to ``cand_out_data``::

   Startpoint: u_list.list_insert_flow_q[1]$_DFF_P_
   Endpoint: u_list.entry_q[33]$_DFF_P_
                               1098.2   data arrival time
                                  1.2   slack (MET)

The floorplan check passed all twelve items (utilization, keep-outs, macro
place, orientation and columns, pin side, order and layer, scan swap with
four chains of about 770 flops, routing and supply layers). ``signoff run
--early`` on the placed slice gave SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing (13,342 timed endpoints). All timing
here is with ideal clocks, so it says nothing yet about hold, the chain
links or skew.

.. image:: images/slice_place_2.png
   :width: 300

.. image:: images/top_place_2.png
   :width: 200
