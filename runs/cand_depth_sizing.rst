Candidate-list depth from the placed cell count
===============================================

The plan sizes the whole design at about 206,000 cells as placed: eight
slices and the top's own logic, scan flops in, taps, fill and macros out.
The candidate list is the part of the slice that moves with its depth, so we
set ``CAND_DEPTH`` from placed counts rather than from the trial estimate.

The first placement at the planned depth of 16 (run ``slice_place_1``) gave
26,172 cells a slice, and the top placed with 19,686 cells of its own, so the
design came to 229,062 cells, 11.2% over. The top is about 5,700 cells above
its trial estimate, mostly the extractor's window and chain logic and the
spine banks.

Each depth was synthesized and placed on its own build folder (``make
slice-place SLICE_BUILD=build/sizing/depthN`` with ``CAND_DEPTH`` passed to
synthesis) and counted with ``scripts/check_cell_count.tcl`` against the
top's placed database of ``top_place_1``.

=====  ==========  ============  ===========  ============  ======  ========
depth  outline um  synth cells   placed       whole design  util %  WNS ps
=====  ==========  ============  ===========  ============  ======  ========
8      74.52       20,856        20,905       186,926       46      -1.5
10     69.66       22,869        22,548       200,070       52      0.5
11     69.66       23,800        23,326       206,294       54      -1.2
12     69.66       23,758        23,796       210,054       54      -8.2
16     74.52       26,144        26,172       229,062       54      -3.8
24     74.52       30,692        31,178       269,110       61      -59.7
=====  ==========  ============  ===========  ============  ======  ========

Each entry of the list costs about 660 placed cells (depth 8 to 16). On this
first series depth 11 came nearest 206,000 (0.1% over), and the outline
narrowed from 74.52 um to 69.66 um to keep 54% placed utilization.

The slice RTL then changed: the list applies a pop one cycle after the chain
takes it, which removed the second copy of every entry's next-state logic,
and the chain, configuration and reset-check changes came in. The slice
shrank by about 900 cells, so the count was taken again on the new RTL with
the outline of 69.66 um, against the top's placed database of the same
commit.

=====  ============  ===========  ============  ======  ========
depth  synth cells   placed       whole design  util %  WNS ps
=====  ============  ===========  ============  ======  ========
11     23,059        22,412       198,969       52.9    1.8
12     23,836        23,221       205,441       54      0.6
13     24,489        23,843       210,417       55      -2.6
=====  ============  ===========  ============  ======  ========

Depth 12 comes nearest (0.3% under), so the RTL default is 12. Synthesis
counts move by a few hundred cells between neighbouring depths because ABC's
mapping is not monotonic; the placed counts are the ones we size on. The
count is tracked again after the final route.

The mends of the port defects added 793 placed cells a slice, and the first
release run of 1.2 (c5565d9) placed 217,739 cells, 5.7% above the plan. The
count was taken again at smaller depths on the mended RTL (40444ef, the same
RTL), each slice placed on its own build folder as above, against the placed
top of that run (``top_route_19``, 20,467 cells). The row of depth 12 is the
release run's own slice.

=====  ============  ===========  ============  ======  ========
depth  synth cells   placed       whole design  util %  WNS ps
=====  ============  ===========  ============  ======  ========
8      22,740        23,342       207,203       53      -0.8
9      23,331        23,744       210,419       54      -0.5
10     23,978        24,137       213,563       55      -4.5
11     24,474        24,564       216,979       55      -1.3
12     24,707        24,659       217,739       56      -5.2
=====  ============  ===========  ============  ======  ========

On the mended RTL an entry costs about 330 placed cells (depth 8 to 12),
half of the first series' figure, and depth 8 comes nearest (0.6% over).
The RTL default is now 8. Two bench tests were written around a list of
12 and follow the depth now: the deep-list part of ``list_overflow`` fills
a list of eight priorities, and ``workload``'s remainder rounds give each
bank two bits a round over eleven rounds, so every bit of the byte count
still meets every bank. The twelve bench runs passed on RTL at depth 8. The utilization and
WNS columns are the placement stage's own figures, before the clock tree.

At depth 8 the slice of ``slice_route_20`` placed 23,342 cells, as in the
sizing row, and the top of ``top_route_20``, whose extractor now takes
three headers a cycle, placed 21,165. The whole design comes to 207,901
cells, 0.9% over, and the own cell-count check passes.
