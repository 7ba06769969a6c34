Slice at list depth 8 (slice_route_20)
======================================

The first release run of 1.2 placed 217,739 cells against the planned
206,000, and the sizing on the mended RTL gave depth 8 as the nearest
(``runs/cand_depth_sizing.rst``). ``CAND_DEPTH`` is now 8. The slice was
built by ``make slice-final NUM_CORES=8`` from an empty build folder,
started at 9fa58d6, and sign-off ran whole with ``--record`` on that build
at 5338925. The checkout moved to 5338925 during the build. The commits
between add only top-level RTL (the three-slot extractor), the
``header_chain`` test and documents, so none of the slice's inputs
differ. Sign-off passed all 27 checks that
apply, and its figures are in ``runs/signoff.csv``.

Results
-------

Sign-off's figures against the release run's slice at depth 12:

==============================  ===================  ===================
figure                          ``slice_route_19``   ``slice_route_20``
==============================  ===================  ===================
synthesized cells               24,701               22,734
cells as placed                 24,659               23,342
cells as routed (own check)     25,681               24,376
cell area                       3,583.4 um2          3,313.5 um2
utilization, routed             57.9%                55.1%
wire length                     177,902 um           160,342 um
setup, worst (SS)               +15.4 ps             +17.4 ps
hold, worst (FF)                +8.9 ps              +7.6 ps
power at TT on the workload     20.32 mW             19.52 mW
clock slew at TT                41.4 ps              31.7 ps
static IR drop, VDD and VSS     0.30% and 0.29%      0.23% and 0.22%
mutants, all and control        30/30 and 19/20      30/30 and 19/20
lines and branches covered      100% and 100%        100% and 100%
==============================  ===================  ===================

The own share check on ``6_final.odb`` gives 1,400 SLVT cells of 24,376
(5.74%) and 691 hold buffers, 2.14% of the cell area. The control mutant
that survives is 109, the idle read of configuration macro 0, as before.
The bench figures in the record include ``header_chain``'s worst latency
of 19 cycles, since the slice's bench runs through the top.
