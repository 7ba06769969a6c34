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
<img src="runs/images/top_route_5.png" width="110" alt="routed top">

The routed slice of `slice_route_5`, drawn from its GDS, with the banks on
the west edge, the two configuration macros in the second column with the
4.32 um gap between them, and the pin edge to the east. The routed top of
`top_route_5`, with eight slices in two columns, the H-tree and the top's
own logic in the spine and the north band.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). The slice of `slice_route_5`
signs off PASS. The last top with a sign-off run, `top_route_5`, stands on
the older slice of `slice_route_3`; the top built on `slice_route_5`
(`top_route_6`) is routed, but its ECO stage had not completed, so it has
no final database or sign-off run yet. Every figure that rests on the
typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS: 27 checks pass, none pending | `slice_route_5` |
| sign-off, slice under `top_route_5` | SIGNOFF PASS | FAIL: 24 checks pass; hold at FF -6.2 ps (2 endpoints), slew on 96 pins of one scan-enable branch, a stale pending row | `slice_route_3` |
| sign-off, top | SIGNOFF PASS | FAIL: 23 checks pass (LVS, equiv, gatesim, crossings, grid, power, routing, clocks, mutants, coverage among them); failed: hold, slew, IR, DRC (16 wrong-way H-tree shapes on M6 and M7), `rtl` register matching, and `levels` (the slice run under it is FAIL) | `top_route_5` |
| main clock, slice | 850 MHz at SS | sign-off setup +17.4 ps in both modes at SS, extracted, 5% OCV; hold +8.1 ps at FF | `slice_route_5` |
| main clock, top | 850 MHz at SS | sign-off setup met at SS, TT and FF in both modes (final stage +12.7 ps at SS) | `top_route_5` |
| hold, top | no violation at FF | -30.9 ps at FF (220 endpoints), -10.7 ps at TT, from the north band into the spine; on the extracted routed top of `top_route_6` before its ECO, -53.5 ps at FF and setup -83.8 ps at SS on a scan link | `top_route_5`, `top_route_6` |
| ECO on the routed top | no violation after it | on `top_route_5`'s database (trial): FF hold -30.9 to +4.4 ps, slew misses 78 to 1, setup +9.5 ps, routed with no marker | `top_eco_1` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 206,087 (slice 23,273, top 19,903) | own check `count-cells`, `top_route_5` |
| slice utilization | 54% placed | 54.1% placed, 56.5% routed | `slice_route_5` |
| slice outline | about 2:1 | 69.66 x 140.40 um | `slice_route_5` |
| row channels | at most 12 um | 6.48 um | `top_route_5` |
| SLVT share | at most 25% of cells | slice 1.12%, top 19.47%, routed | own check, `slice_route_5`, `top_route_5` |
| hold buffers | under 10% of cell area | slice 2.47%, top 2.18%, routed | own check, `slice_route_5`, `top_route_5` |
| tap spread | 20 ps | 13.4 ps at SS, 11.4 ps at FF, extracted | tap report, `top_route_5` |
| insertion | 595 ps | 511.9 ps at SS to the latest slice register, flat on the extracted views of both levels | own check `flat-timing`, `top_route_5` |
| skew across both levels | 100 ps | 240.6 ps at SS and 159.4 ps at FF (missed); the early end is a lockup latch at 271.3 ps, and the skew of registers alone was not computed; inside the slice, sign-off reads 38.1 ps | own check `flat-timing`, `top_route_5` |
| static IR drop | 1% slice, 2% top, 3% together | own check: slice 0.42% VDD and 0.47% VSS, top 0.92% and 0.84%, together 1.34% and 1.30%; sign-off: slice 0.40%, top 4.54% and 4.38% (missed: fed over 13 M9 pin shapes a rail, with each slice at its sign-off power of 36.8 mW) | `slice_route_3`, `top_route_5` |
| flat timing, both levels | no violation at SS and FF | setup +12.7 ps at SS; hold -30.9 ps at FF (228 endpoints, the top's band into the spine) and +11.1 ps at SS; all 16 neighbour links met, worst hold 68.3 ps at FF | own check `flat-timing`, `top_route_5` |
| mutants | 26 of 30, control 14 of 20 | top: pass, four survivors; slice 90% and 70% | `top_route_5`, `slice_route_5` |
| coverage | 90% of lines and branches | top 99.8% and 99.2%, slice 100% and 99.4% | `signoff run --only coverage` |

## What is closed and what is open

RTL freeze: the RTL is frozen as it stands at commit 798b5aa; no RTL file
has changed since, and both levels have been through routing, GDS and a
full sign-off run on it (`runs/rtl_freeze.rst`). Changes after the freeze
need a failing test or report as their reason.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with both reviews' cases covered
  by named bench runs.
- Full RTL of both levels, the reference model and the self-checking
  testbench with twelve runs, all passing at both levels.
- Mutants and coverage at both levels, above their bars, with coverage in
  CI.
- Both levels from RTL to GDS. The slice: scan, its own clock tree with the
  macros clocked ahead of the registers, routing with no marker, an ECO
  stage on the routed database, extraction and the GDS. The top: eight
  slice instances, scan chains through the slices' chains, the scripted
  H-tree with its tap report, routing with no marker (`top_route_5`),
  extraction and the GDS with the slices' layout inside.
- `signoff run` on both levels in both modes (`func`, `shift`) at SS, TT and
  FF with extracted parasitics and 5% OCV, figures in `runs/signoff.csv`.
  The slice signs off PASS (`slice_route_5`). At the top (`top_route_5`),
  LVS, equivalence with the synthesized netlist, gate-level simulation,
  crossings, grid, power and mutants pass.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`),
  run on the routed databases of both levels: scan shift through every
  chain, four-state reset simulation, SLVT and hold-buffer shares, floorplan
  and utilization, cell count, flat timing with clock figures across both
  levels, and static IR drop per rail.

Open (the top's rows stand in `signoff/pending` as `top_route_5` left them):

- The top on the signed-off slice (`top_route_6`) is routed with no marker,
  but its ECO stage (slew, setup and hold repair against the extracted
  routed top, then routing of the changed nets) has not completed: its
  route stopped twice on DRT-1231 at the SE pin of an untouched spine
  flop. The stage now frees the nets that the error names and routes
  again; that path has not yet run to its end (the second time it failed
  to find the instance by its unescaped name, since fixed). Before the ECO, the extracted
  top misses setup by 83.8 ps at SS on a 450 um scan link from the south
  spine into the band, and hold by 53.5 ps at FF. The ECO's repair met
  both on its estimate (+20.9 ps and +6.2 ps). No final database, GDS,
  tap report on the extracted layout or sign-off run of this top exists.
- The changes that should close the misses of `top_route_5` are in the
  flow but not yet proved by a sign-off run of the top:
  - hold (-30.9 ps at FF, -10.7 ps at TT) and slew (78 pins): the ECO
    stage. On `top_route_5`'s own database it met hold (+4.4 ps at FF) and
    left one slew pin at 320.8 ps (`runs/top_eco_1.rst`); the slew margin
    is now 20%.
  - hold from the band into the spine: the tree stage now estimates clock
    wires as they extract, and the band's 40 ps allowance is gone. Routed
    from that tree (`top_route_7`, no ECO yet), the extracted top misses
    hold by 10.4 ps at FF and setup by 0.4 ps at SS, against 53.5 ps and
    83.8 ps on `top_route_6` (`runs/top_route_7.rst`).
  - DRC M6.W.3 and M7.W.3 (16 shapes of the double-width H-tree): the
    trunk's rule is now three times the minimum width.
  - IR drop in sign-off (4.54% and 4.38%, fed over the 13 M9 pin shapes):
    sign-off is now fed at the 48 VDD and 36 VSS bumps
    (`signoff/rqa_top.bumps.toml`, written by `scripts/bump_sources.tcl`).
    Each slice still counts at its own sign-off power (36.8 mW, 29.7 mW
    of it the macros' Liberty power), against the specification's 6 mW of
    macro power that the own check uses, so the sign-off figure may stay
    above the own check's 0.92%.
  - `rtl` register matching (643 of 3047): synthesis with `-nordff`. On
    the synthesized netlist alone, `signoff run --only rtl` then proves
    3073 of 3103 registers and passes.
  - `levels`: the slice run is now PASS; the top must be rebuilt on it.
- The scan stitching now gives each chain the top flops along its own path
  and a lockup latch only where the capturing clock can arrive later
  (`runs/top_scan_1.rst`). On the tree stage's database with placement
  parasitics the worst scan-input setup slack at SS is +317.9 ps, against
  +11.1 ps with the old stitching, but no top has been routed with it yet.
- Skew across both levels on `top_route_5`: 240.6 ps at SS and 159.4 ps at
  FF against 100 ps, counting the lockup latches. The flat script now
  judges flip-flops only and lists the latches; it has not been run on a
  final top since.
- Flat timing now lists, instead of failing, the unconstrained endpoints
  that only the scan inputs (func) or `test_mode` (shift) reach, and times
  the gated registers in shift mode. On the ECO trial's top both modes
  passed this item at SS; the FF sessions were not rerun.
- Four mutants of the top's draw survive, listed in the mutant report. The
  count meets the bar.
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
`top_route_6` from e439ea7 (its ECO stage not completed),
`top_eco_1` at 0be9b03 on the database of `top_route_5`, `top_route_5` at
6793aee (built on `slice_route_3` at 37a1d51; its sign-off ran with the
configuration of 28b08f0 and the pending list of b8586f3) and
`slice_place_3` at 5189aa0. The slice's own checks ran on `slice_route_5`;
the top's own checks on routed views ran on `top_route_5` with
`slice_route_3` (`runs/own_checks.rst`), and the cell count on their placed
databases. `runs/signoff.csv` holds the sign-off figures of `slice_route_5`
and `top_route_5`. The flow at the commit that carries this file builds the
slice of `slice_route_5`; the top it builds is `top_route_6`, whose ECO had
not completed. The bench, mutant and coverage figures come from the commit
that carries this file; CI passed 11 of 11 steps in a clean clone at
7b82532.
