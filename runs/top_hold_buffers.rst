Hold buffers of the top
=======================

The top of release 1.1 (``top_route_15``) carries 942 hold buffers, 68.67
of 3,208.91 um2 of cell area (2.14%). We read them as the slice's were read
(``runs/slice_hold_buffers.rst``): counted by stage database (instances
named ``hold*``, all of them ``BUFx2_ASAP7_75t_R``), charged each to the
endpoint behind it with the least slack before its own repair, and timed
the final database as sign-off does, one corner a session with sign-off's
SPEF, in both modes. Our worst hold matched sign-off's (+6.9 ps at FF,
+26.8 ps at SS). The replayed route stage on ``4_htree.odb`` gave the same
counts.

Where they come from
--------------------

======================================  ======  ==================  =======
stage                                   margin  estimate            buffers
======================================  ======  ==================  =======
route stage, after the tree             8 ps    placement           835
route stage, at global route            8 ps    global route        28
ECO                                     6 ps    extracted           79
======================================  ======  ==================  =======

=======================================  ==========  ======  ===  =====
class of endpoint                        after tree  global  ECO  total
                                                     route
=======================================  ==========  ======  ===  =====
ports ``burst_*`` into ``u_extractor``   358         14      2    374
ports ``grant_*`` into ``u_hub``         173         0       0    173
``u_hub`` to the spine banks             180         0       42   222
``u_apb_target`` to the spine banks      104         0       34   138
register to SI (scan shift)              20          11      1    32
``g_spine[1]`` to the band               0           3       0    3
slice boundary and output ports          0           0       0    0
=======================================  ==========  ======  ===  =====

Not the slice's cause
---------------------

The top repairs to 8 ps, close to the estimate's own error near the margin
for each class, so no class carries a margin larger than it needs. Near the
margin the scan shift paths read -0.3 ps (median) and -8.1 ps (worst)
between the global-route estimate and extraction, other register paths
-0.9 and -5.9 ps, and the ports +3.3 and -8.4 ps. The top's scan shift
paths sit at a median of 19.9 ps at FF, well above the margin, where the
slice's sat at 28.6 ps against 30 ps. Only 84 buffers were charged to an
endpoint whose slack before repair lay between 0 and the margin.

The count is set by two clock facts instead:

- The input ports (547 buffers). The burst and grant inputs have a minimum
  input delay of 0 ps against a band register near the mean arrival, so a
  path is launched at that register's early arrival and captured at a late
  one with no common-path credit (about 30 ps at FF and 60 ps at SS). These
  are real at sign-off.
- The band to the spine banks (360 buffers). The band is clocked through
  its own chain of delay buffers and the spine through the M7 trunk, which
  share only the clock port. Balanced at SS, the spine banks were 32 to
  45 ps behind the band at FF. Global route reads the trunk 55 to 62 ps
  early at FF (``htree_middle``'s input at 54.0 ps against 97.9 ps
  extracted), so the ECO adds 76 of these.

We changed no hold margin at the top. A replay to global route with the HB
delay cells freed for hold, as the slice does, gave 356 buffers against
863, but it addresses no cause and was not taken through routing. In
``top_route_16``, whose local trees are balanced at both corners, the band
and spine pair 0 each take one more delay stage, so the skew between them
at FF stays about as it was.

Not checked
-----------

- No replay went through detailed route, ECO or sign-off.
- Why global route reads the trunk early was not traced.
- The TT corner was not read.
