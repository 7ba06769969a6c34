ECO stage on the routed top of top_route_5
==========================================

The new ECO stage (``flow/rqa_top/eco_extract.tcl`` and
``flow/rqa_top/eco.tcl`` at commit 0be9b03, repair on 4 threads, detailed
routing on 8) was run by hand on a copy of the routed database of
``top_route_5``, with that run's slice views, and then the final stage of
the same commit on its result. It was a trial of the stage ahead of the
next full build; no sign-off run was made on it.

Cause
-----

On the extracted top of ``top_route_5``, hold from the north band into the
spine missed by 30.9 ps at FF, and 78 pins missed the 320 ps slew limit,
after the repair at global route had passed both on the router's estimate.
The branches below the H-tree trunk route 31 to 41 ps slower than the
estimate, and the band's branch, which leaves the clock at the root, shares
none of that delay.

Fix
---

The routed database is extracted in a session of its own. A second session
reads the database afresh with that SPEF at SS, TT and FF, repairs slew
(10% margin) and hold (6 ps margin), legalizes the new and resized cells
with every other cell locked, destroys the wires of the nets on those
cells, and routes again. The 14 nets that carry an instance's name are
renamed first, since SPEF otherwise loses the H-tree's parasitics.

::

   ECO on the routed top: SS setup WNS 12.7 ps, TT hold WNS -10.7 ps, FF hold WNS -30.9 ps TNS -3724.2 ps, slew violations 78
   [INFO RSZ-0038] Inserted 91 buffers in 70 nets.
   [INFO RSZ-0032] Inserted 411 hold buffers.
   ECO after repair, changed nets estimated: SS setup WNS 12.7 ps, TT hold WNS 13.4 ps, FF hold WNS 6.1 ps TNS 0.0 ps, slew violations 9
   ECO 517 new, resized or moved cells, 899 nets to route again
   ECO routed with 0 router markers

Results
-------

The figures before are those of ``top_route_5``'s final stage; those after
come from the final stage run on the ECO's database.

===============================  ===================  ===================
figure                           before               after
===============================  ===================  ===================
setup at SS                      +12.7 ps             +9.5 ps
hold at FF                       -30.9 ps             +4.4 ps
hold at SS                       +17.1 ps             +25.0 ps
slew over 320 ps                 78 pins              1 pin (320.8 ps)
cells, hold buffers              21,628, 932          22,130, 1,343
detailed-route markers by pass   6431 ... 0           3180, 314, 202, 1, 0
===============================  ===================  ===================

The worst hold path after the ECO runs from ``u_hub.slot_flow_q[23]`` into
``g_spine[0].u_spine.pair0_lane_near_q[0]`` (+4.4 ps at FF). The one slew
miss left is the net of ``_17857_`` (INVx2), from a spine register into
two slices' ``upd_grant_bytes[2]``; it missed by the same amount before the
ECO, and repair at a 10% margin left it, since repair sizes a net on its
placement estimate. The slew margin is 20% from commit 2a4c2a4.

The stage took about 70 minutes: 2 for extraction, 4 to read the SPEF at
three corners, 2 for repair, 12 for the incremental global route and 45
for detailed routing, which passes over the whole die. Detailed routing
runs on 12 threads from commit 712d279. TT hold was estimated only (the
final stage reports SS and FF).
