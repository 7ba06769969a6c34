Top on the mended RTL (top)
===========================

The top of the port mends (the hub's hold on ``burst_ready``, the main
reset seen on ``pclk`` by the APB slave) was built at 971b587 around eight
``slice_route_18``, from its synthesis to GDS in the same build folder, at
8 threads. The flow and its settings are those of ``top_route_16``. A first
top around ``slice_route_17`` was stopped in its ECO route when that slice
failed sign-off.

The ECO's detailed route stopped once on DRT-1231, as the flow expects,
on a pin that the ECO had left alone, and its second session routed with
no marker:

::

    ECO ROUTE no access point at u_status_counters.grant_count_q\[27\]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L at 82566 476010), net net8148
    ECO ROUTE stopped on DRT-1231: 1 nets freed, routing again in a new session
    ECO routed with 0 router markers
    FINAL SS: setup WNS 29.7 ps TNS 0.0 ps, hold WNS 25.6 ps TNS 0.0 ps
    FINAL FF: setup WNS 283.8 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
    FINAL cells 22321, area 3201.1 um2, hold buffers 1098

==============================  ===================  ===================
figure                          ``top_route_16``     ``top_route_18``
==============================  ===================  ===================
setup at SS (flow, extracted)   +22.7 ps             +29.7 ps
hold at FF (flow, extracted)    +5.6 ps              +4.4 ps
cells                           22,313               22,321
cell area (flow)                3,201 um2            3,201.1 um2
hold buffers (own check)        1,131                1,098 (2.51%)
SLVT share (own check)          0.19%                0.26%
==============================  ===================  ===================

Sign-off on ``top_route_18`` (``--only
design,size,placement,exceptions,slack,power,routing,goals --record``, at
df4b86c on this build folder) passed design, size, placement, exceptions,
slack, routing and power, and wrote the top's cell area, wire length,
slacks, synthesized cells and excepted endpoints to ``runs/signoff.csv``.
Its goals check failed because that selection measures no bench figure,
and its power figure (14.46 mW) is the top's own cells without the eight
slices. The top's power check counts each slice with the power of the
slice's own sign-off run only when that run is whole and says PASS, and
the slice's run then was partial.

The slice's whole sign-off on ``slice_route_18`` at ff96540 on this build
folder then failed only its record, on the timed endpoints (13,798 against
13,366 from an older run, which the earlier selection had not renewed).
Run again with ``--record`` it passed (27 checks, drc, IR, mutants and
gate-level simulation among them) and renewed that figure. The top's
power, constrained and exceptions checks with ``--record`` after it gave
177.159 mW ("each rqa_slice counts with the 20.34 mW of its own run") and
15,225 timed endpoints, now in ``runs/signoff.csv``.

Not run on this layout: the own checks of flat timing, flat IR, the port
budgets, scan shift and the tap report after the ECO, and sign-off's drc,
IR, lvs, bench, mutants and the rest at the top.
