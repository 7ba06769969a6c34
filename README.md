# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_route_5.png" width="160" alt="routed slice">
<img src="runs/images/top_route_6.png" width="110" alt="routed top">

The routed slice of `slice_route_5`, drawn from its GDS, with the banks on
the west edge, the two configuration macros in the second column with the
4.32 um gap between them, and the pin edge to the east. The routed top of
`top_route_6`, with eight slices in two columns, the H-tree and the top's
own logic in the spine and the north band.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). The slice of `slice_route_5`
signs off PASS. The top built on it, `top_route_6`, reached its final
database and GDS, and its sign-off run fails on four items, each in
`signoff/pending`. Both layouts stand on the RTL as frozen; the RTL has
since changed for three failing review cases (see below), and neither
level has been laid out on the changed RTL. Every figure that rests on the
typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS: 27 checks pass, none pending | `slice_route_5` |
| sign-off, top | SIGNOFF PASS | FAIL: 27 checks pass (slack, electrical, DRC, LVS, equiv, rtl, gatesim, levels, mutants, coverage among them); failed and pending: lockup latch names (3), clock slew at TT (10 pins, 72.3 of 60 ps), IR at the bumps, 5 spacing markers on M6 and M7 | `top_route_6` |
| main clock, slice | 850 MHz at SS | sign-off setup +17.4 ps in both modes at SS, extracted, 5% OCV; hold +8.1 ps at FF | `slice_route_5` |
| main clock, top | 850 MHz at SS | sign-off setup +16.9 ps at SS, +87.4 ps at TT, +123.9 ps at FF, both modes | `top_route_6` |
| hold, top | no violation | sign-off +27.4 ps at SS, +13.9 ps at TT, +0.6 ps at FF; before the ECO the extracted routed top read -53.5 ps at FF | `top_route_6` |
| clock estimate at the tree stage | as extracted | within 2 to 3 ps per branch of the extraction on the same tree (was 45 to 55 ps early below the trunk); FF hold before the ECO -10.4 ps instead of -53.5 ps | `top_route_7` (trial, no ECO) |
| scan links at the top | no violation | worst scan-input setup +317.9 ps at SS at the tree stage, against +11.1 ps with the old stitching; not routed yet | `top_scan_1` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 206,087 (slice 23,273, top 19,903) | own check `count-cells`, `top_route_5` |
| slice utilization | 54% placed | 54.1% placed, 56.5% routed | `slice_route_5` |
| slice outline | about 2:1, die at most 9,800 um2 | 69.66 x 140.40 um, 9,780 um2 | `slice_route_5` |
| row channels | at most 12 um | 6.48 um | `top_route_6` |
| SLVT share | at most 25% of cells | slice 1.12%, top 13.37%, after the ECO | own check, `slice_route_5`, `top_route_6` |
| hold buffers | under 10% of cell area | slice 2.47%, top 3.25%, after the ECO | own check, `slice_route_5`, `top_route_6` |
| tap spread | 20 ps | 11.8 ps at SS, 9.8 ps at FF, extracted | tap report, `top_route_6` |
| insertion | 595 ps | 515.9 ps at SS, 354.6 ps at FF, flat on the extracted views of both levels | own check `flat-timing`, `top_route_6` |
| skew across both levels | 100 ps | 80.1 ps at SS, 97.5 ps at FF, over 28,064 register clock pins; the 17 lockup latches are listed apart | own check `flat-timing`, `top_route_6` |
| flat timing, both levels | no violation at SS and FF | both modes pass at SS and FF: setup +16.9 ps at SS, hold +0.6 ps at FF; all 16 neighbour links met, worst hold 82.5 ps at FF | own check `flat-timing`, `top_route_6` |
| slice budgets in all eight placements | met | pass at SS and FF, tightest `cand_in_data` of `u_slice_2`, 352.5 of 360 ps | own check `budget-report`, `top_route_6` |
| static IR drop | 1% slice, 2% top, 3% together | own check: slice 0.42% VDD and 0.47% VSS, top 0.79% and 0.94%, together 1.21% and 1.40%; sign-off: slice 0.40%, top 5.81% and 6.07% from the bumps (missed) | `slice_route_5`, `top_route_6` |
| mutants | 26 of 30, control 14 of 20 | top 26 and 18, slice 90% and 70% | `top_route_6`, `slice_route_5` |
| coverage | 90% of lines and branches | top 99.8% and 99.2%, slice 100% and 99.4% | `top_route_6`, `slice_route_5` |

## What is closed and what is open

RTL: frozen at commit 798b5aa, on which both layouts stand. A reading of
the specification after freeze found seven cases (DR-17 to DR-23 in
`doc/design_review.rst`), each first made to happen in a directed test.
Four pass on the frozen RTL and changed only the documents. Three failed
(a newer request overtaking an older one of its flow in a chain buffer,
re-inserts stalling the sweep pointer, a beat parsed only when the next one
arrives), and the RTL changed for them in one batch (`runs/rtl_freeze.rst`).
The bench, mutants and coverage run on the changed RTL; the layouts do
not.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Full RTL of both levels, the reference model and the self-checking
  testbench (twelve runs, some chaining several tests), passing at both
  levels, with mutants and coverage above their bars.
- The slice from RTL to GDS and SIGNOFF PASS (`slice_route_5`).
- The top from RTL to GDS on that slice (`top_route_6`): scan through the
  slices' chains, the scripted H-tree with its tap report, routing, an ECO
  stage against the extracted routed top (hold -53.5 to +0.6 ps at FF,
  setup -83.8 to +16.9 ps at SS), final database and GDS. The ECO's route
  restarts in a new session when DRT-1231 stops it.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`):
  scan shift through every chain, four-state reset simulation, SLVT and
  hold-buffer shares, floorplan and utilization, cell count, flat timing
  with clock figures across both levels, slice budgets by placement,
  static IR drop per rail, and the hand-off views (`make handoff`).

Open (rows in `signoff/pending`):

- The top is not signed off. Its four failing items on `top_route_6`:
  - IR drop at the bumps, 5.81% VDD and 6.07% VSS against 2%, worst at the
    single node where the solver draws a slice's whole 36.8 mW (29.7 mW of
    it the macros' Liberty power). The grid and the bump columns have since
    been redesigned for that load (`runs/top_grid_ir.rst`): a PSM session
    with sign-off's resistances and that load reads 1.26% VDD and 1.78% VSS
    at the bumps on the tree-stage top. Much of the gain
    comes from M6 and M8 pairs centred on each slice's mid-height, where the
    solver draws the slice's current, and helps that model more than the
    real grid. Sign-off has not run on the new grid.
  - Clock slew at TT on one leaf of the band's tree (72.3 ps against
    60 ps, 10 pins). Neither the tree stage nor the ECO repairs it.
  - Five M6 and M7 spacing markers at the spine's row 0 split between the
    3x H-tree wires and the band's clock or signal nets, which the router's
    own check did not see. Cause not found.
  - Three lockup latches named with the merge prefix, which the latch
    entry does not match. The stitching now names them `scan_lockup_merge_N`.
- Flow changes made after `top_route_6` and not yet through a full build:
  the scan stitching by region with lockup latches only where needed
  (`top_scan_1`, tree stage only), and the clock wire values that make the
  tree stage see the trunk as extracted (`top_route_7`, routed by hand but
  without its ECO or sign-off). The global-route estimate of the clock
  still reads the branches below the trunk 41 to 51 ps early.
- The changed RTL has no layout. The slice's first build on it stopped in
  repair at global route on GRT-0183 (a heap underflow of the router on a
  plain signal net); catching the error and routing again in the same
  session then stopped on GRT-0172. The top's scan shift check has not run
  on `top_route_6`'s final database.
- The design is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the two macros |
| `tb/` | testbench `rqa_tb`, reference model, scheduler model |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib/`) and the setup, floorplan, power grid, placement and clock files of each level |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks and the CI steps |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
| `runs/` | run table (`runs.csv`), run records and their pictures |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is
signed off.

## Use

    make ci                      # the test command: bench, mutants and coverage at both levels,
                                 # slice through placement, early checks, own checks
    make slice-place             # slice: synthesis, floorplan, scan swap, placement
    make slice-final             # slice: clock tree, route, ECO, final database, GDS and timing
    make top-final               # top with eight slice instances, ECO on the routed top, GDS
    make bump-sources            # sign-off's IR feed points from the routed top's M9 straps
    make slice-check             # floorplan and scan targets of the slice's newest database
    make own-checks              # reset, scan shift and cell-share checks on the newest databases
    make check-bad-inputs        # each own check must fail on its bad input
    make flat-timing flat-ir     # flat timing, clock figures and IR drop across both levels
    make budget-report           # the slice's port budgets in each of its eight placements, flat
    make handoff                 # hand-off views of both levels and their manifest in build/handoff

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

Each run's commit is in `runs/runs.csv`: `slice_route_5` at 2148ab3,
`top_route_6` from e439ea7 with its ECO, final stage and sign-off at
b449919 (pending list and records at 2d7f3ab), `top_route_7` with the
clock changes of 829f986 on `top_route_6`'s placement, and `top_scan_1`
at 75be6f7. `runs/signoff.csv` holds the sign-off figures of
`slice_route_5` and `top_route_6`. The own checks of the top ran on the
final views of `top_route_6` and `slice_route_5`; the cell count comes from
the placed databases of `top_route_5`. The bench, mutant and coverage
figures of both levels come from the frozen RTL's runs in those sign-off
runs; CI runs them on the changed RTL at the commit that carries this
file. The flow at that commit builds neither `slice_route_5` nor
`top_route_6` exactly, since the RTL and the top's scan and clock steps
have changed since.
