Slice hold repaired by class of path (slice)
=============================================

The slice of release 1.1 (``slice_route_14``) carries 2,400 hold buffers,
6.72% of its cell area. Most of them came from one setting: the route
stage repaired hold at global route to a single 30 ps margin, set for the
``scan_in`` ports, and the scan shift paths between flops sit just under
it at the FF estimate (``runs/slice_hold_buffers.rst``). This run repairs
each class of path to the margin that its gap to extraction asks for, and
adds a hold repair on the extracted routed slice for whatever is still
short there.

Change
------

- Route stage: paths launched by registers are repaired to 15 ps and paths
  from the input ports to 30 ps, each class in a repair of its own with
  the other class out of it by a hold exception that is removed right
  after. Register paths read within 13.2 ps of extraction near the margin
  (worst of the SI, D and macro classes), since the estimate's error
  cancels between launch and capture. Port paths read up to 28 ps worse
  after extraction, and flat timing at the top reads the boundary about
  6 ps worse again.
- ECO stage: after the threshold-voltage swaps, hold is timed on the
  extracted parasitics, and any endpoint under 6 ps is repaired with hold
  buffers. The new cells are placed with every other cell locked, and only
  their nets are routed again. With nothing under the margin, the stage
  writes the swapped database as before.
- ``signoff/rqa_slice.toml`` gains the goal ``cell_area_um2`` at most
  3,520 um2 beside the power goal.

The run started from release 1.1's tree stage (``4_cts.odb`` of
``slice_route_14``, whose stage stamps matched) and rebuilt route, ECO and
final at 8 threads.

Hold buffers by stage and class
-------------------------------

Each buffer is counted on the stage's database (instances named
``hold*``) and classed by the start points of its fan-in and the end
points of its fan-out.

=====================  ================================  ================================
stage                  ``slice_route_14``                ``slice_route_15``
=====================  ================================  ================================
tree (8 ps)            368: 349 from ports, 19 from      368, the same cells
                       registers
route, global route    2,032: 1,958 from registers       178: 104 from registers (103 on
                       (1,936 on SI pins), 73 from       SI pins), 73 from ports, 1 both
                       ports, 1 both
ECO, extracted         0 (swaps only)                    0 (no endpoint under 6 ps)
final                  2,400, 244.94 um2, 6.72%          546, 55.72 um2, 1.61%
=====================  ================================  ================================

The port classes kept their count. The register-launched repair at global
route fell from 1,958 buffers to 104.

Results
-------

Sign-off on the final database (``signoff run signoff/rqa_slice.toml``,
without ``--release``):

=================================  ==================  ==================
figure                             ``slice_route_14``  ``slice_route_15``
=================================  ==================  ==================
cell area (sign-off)               3,662.5 um2         3,473.3 um2
hold buffers                       2,400 (6.72%)       546 (1.61%)
setup at SS                        +15.9 ps            +15.6 ps
hold at FF / TT / SS               +13.2 / +21.6 /     +6.8 / +13.6 /
                                   +33.2 ps            +22.7 ps
power at TT on the workload        19.90 mW            19.87 mW
leakage at TT, LVT / RVT / SLVT    3.57 / 2.51 /       3.57 / 2.47 /
                                   7.77 uW             7.83 uW
SLVT share (own check)             2.42%               2.61%
clock slew at TT                   47.6 ps             49.2 ps
wire length                        174,914 um          173,732 um
placed cells                       27,159              25,305
=================================  ==================  ==================

Every group passed but the record::

   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 3473.3, recorded as 3620.5 (within 72.4)

The cell area moved by 4.1% against the record's 2%, for the reason
above, and the record is renewed from the slice that goes into the next
release.

Leakage was read at TT with every cell's Liberty leakage summed by
threshold voltage. The macros, taps and fillers add 773.4 uW in both
runs. The slice's leakage is the same, since hold buffers are RVT and the
SLVT cells come from setup repair and the ECO's swaps.

The ECO's hold repair
---------------------

Nothing was under the ECO's 6 ps here, so the repair was exercised on a
copy of this run's routed database with the margin raised to 12 ps. It
found 21 endpoints and added 19 hold buffers. The first detailed route
stopped on DRT-1231 at ``u_flags.g_group[5].clipped_q[31]``'s SE pin, on
a net that the repair had not touched, which is why the route now runs in
sessions of its own (as at the top): the second session, with that net's
wires freed, routed with no marker. The final stage on that database read
hold +12.3 ps at FF and setup +15.3 ps at SS after extraction.

What was not run
----------------

- Flat timing with this slice was not run on its own. The top of
  ``top_route_16`` is built around it.
- A hold repair in the ECO at the flow's own 6 ps margin on a route that
  needs one (the late branch of ``runs/slice_hold_buffers.rst``) has not
  occurred. ``slice_route_16`` moves that branch's buffer so that the
  branch no longer runs around a configuration macro.
