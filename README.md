# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_route_4.png" width="160" alt="routed slice">
<img src="runs/images/top_route_5.png" width="110" alt="routed top">

The routed slice of `slice_route_4`, drawn from its GDS, with the banks on
the west edge, the two configuration macros in the second column with the
4.32 um gap between them, and the pin edge to the east. The routed top of
`top_route_5`, with eight slices in two columns, the H-tree and the top's
own logic in the spine and the north band.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). The top of `top_route_5` stands
on the slice of `slice_route_3`; `slice_route_4` is a later build of the
slice alone, which the top has not been built on yet. Every figure that
rests on the typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | FAIL: 24 checks pass, DRC and LVS among them; hold at FF -6.2 ps (2 endpoints), slew over 320 ps on 96 pins of one scan-enable branch, and a pending row left from `slice_route_2` that no longer fails | `slice_route_3` |
| sign-off, slice (later build) | SIGNOFF PASS | OPEN: 26 checks pass, slew and electrical among them; open: hold at FF -1.0 ps on one scan input, the slice's row in `signoff/pending` | `slice_route_4` |
| sign-off, top | SIGNOFF PASS | FAIL: 23 checks pass (LVS, equiv, gatesim, crossings, grid, power, routing, clocks, mutants, coverage among them); failed: hold, slew, IR, DRC (16 wrong-way H-tree shapes on M6 and M7), `rtl` register matching, and `levels` (the slice run under it is FAIL) | `top_route_5` |
| main clock, slice | 850 MHz at SS | sign-off setup +15.5 ps in both modes at SS, TT and FF, extracted, 5% OCV | `slice_route_3` |
| main clock, top | 850 MHz at SS | sign-off setup met at SS, TT and FF in both modes (final stage +12.7 ps at SS) | `top_route_5` |
| hold, top | no violation at FF | -30.9 ps at FF (220 endpoints), -10.7 ps at TT, from the north band into the spine | `top_route_5` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 206,087 (slice 23,273, top 19,903) | own check `count-cells`, `top_route_5` |
| slice utilization | 54% placed | 54.1% placed, 55.9% routed | `slice_route_3` |
| slice outline | about 2:1 | 69.66 x 140.40 um | `slice_route_3` |
| row channels | at most 12 um | 6.48 um | `top_route_5` |
| SLVT share | at most 25% of cells | slice 1.74%, top 19.47%, routed | own check, `slice_route_3`, `top_route_5` |
| hold buffers | under 10% of cell area | slice 1.23%, top 2.18%, routed | own check, `slice_route_3`, `top_route_5` |
| tap spread | 20 ps | 13.4 ps at SS, 11.4 ps at FF, extracted | tap report, `top_route_5` |
| insertion | 595 ps | 511.9 ps at SS to the latest slice register, flat on the extracted views of both levels | own check `flat-timing`, `top_route_5` |
| skew across both levels | 100 ps | 240.6 ps at SS and 159.4 ps at FF (missed); the early end is a lockup latch at 271.3 ps, and the skew of registers alone was not computed; inside the slice, sign-off reads 38.1 ps | own check `flat-timing`, `top_route_5` |
| static IR drop | 1% slice, 2% top, 3% together | own check: slice 0.42% VDD and 0.47% VSS, top 0.92% and 0.84%, together 1.34% and 1.30%; sign-off: slice 0.40%, top 4.54% and 4.38% (missed: fed over 13 M9 pin shapes a rail, with each slice at its sign-off power of 36.8 mW) | `slice_route_3`, `top_route_5` |
| flat timing, both levels | no violation at SS and FF | setup +12.7 ps at SS; hold -30.9 ps at FF (228 endpoints, the top's band into the spine) and +11.1 ps at SS; all 16 neighbour links met, worst hold 68.3 ps at FF | own check `flat-timing`, `top_route_5` |
| mutants | 26 of 30, control 14 of 20 | top: pass, four survivors; slice 90% and 70% | `top_route_5`, `slice_route_3` |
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
  LVS, equivalence with the synthesized netlist, gate-level simulation,
  crossings, grid, power and mutants pass at both levels, and DRC at the
  slice (at the top, sign-off's DRC samples 224 of 1116 windows).
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`),
  run on the routed databases of both levels: scan shift through every
  chain, four-state reset simulation, SLVT and hold-buffer shares, floorplan
  and utilization, cell count, flat timing with clock figures across both
  levels, and static IR drop per rail.

Open (each with its figure in `signoff/pending` or below):

- Hold at the top: -30.9 ps at FF (220 endpoints) and -10.7 ps at TT,
  from the north band into the spine banks (`top_route_5`). The band's
  branch leaves the clock at the root and every other branch runs through
  the H-tree trunk, which routes 31 to 41 ps slower than the tree stage's
  estimate; with no shared clock path the 5% derate counts on both whole
  branches. The band's 40 ps allowance did not mend it. It needs a correct
  estimate of the trunk, or hold repair against the extracted top.
- Slew at the top: 78 pins over 320 ps at SS (worst 420 ps), in both
  modes (`top_route_5`).
- DRC at the top: 14 M6 and 2 M7 shapes of the H-tree in the spine whose
  wrong-way width is an even multiple of the minimum (M6.W.3, M7.W.3). The
  trunk's rule doubles the width on M6 and M7, so its jogs come out twice
  the minimum wide; an odd multiple would not.
- The top's IR drop in sign-off: 4.54% VDD and 4.38% VSS against 2%. The
  check feeds the grid over the 13 M9 pin shapes of each rail and counts
  each slice at its sign-off power (36.8 mW, 29.7 mW of it the macros'
  Liberty power); the own check, from the 48 and 36 bumps with the
  specification's macro power, reads 0.92% and 0.84%. Sign-off has not yet
  been given the bumps as its sources.
- Sign-off's `rtl` check at the top: 643 of 3047 registers' next states are
  not matched to the RTL, and nine RTL registers of `u_extractor` have no
  partner in the final netlist. Equivalence with the synthesized netlist
  and the gate-level simulation of the bench pass. The top's synthesis does
  not keep flop names as sign-off asks.
- The slice under the top (`slice_route_3`) misses hold at FF by 6.2 ps on
  two scan inputs and slew on 96 pins of one scan-enable branch; its
  sign-off run also still carried the clock-edge row of `slice_route_2`,
  which no longer failed, so its verdict is FAIL. Its rows stood in the
  pending list of b8586f3; `signoff/pending` now carries the one row of
  `slice_route_4`, whose flow the current commit holds. The later `slice_route_4` fixes the slew and leaves
  -1.0 ps of hold on the same scan input; the top has not been rebuilt on
  it, so the top's `levels` check reads a slice run that is not PASS.
- Skew across both levels, flat on the extracted views: 240.6 ps at SS and
  159.4 ps at FF against 100 ps. The figure counts the lockup latches,
  whose clock is the earliest; the registers' own spread was not computed.
- Flat timing leaves endpoints unconstrained: in func mode the first SI of
  each slice's chain and one APB scan input (9), in shift mode the flops
  behind test-enabled clock gates (8704), which OpenSTA does not time.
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
| `doc/` | specification, interface, design review |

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
    make top-final               # top with eight slice instances, to the GDS
    make slice-check             # floorplan and scan targets of the slice's newest database
    make own-checks              # reset, scan shift and cell-share checks on the newest databases
    make check-bad-inputs        # each own check must fail on its bad input
    make flat-timing flat-ir     # flat timing, clock figures and IR drop across both levels

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

Each run's commit is in `runs/runs.csv`: `slice_route_3` at 37a1d51,
`top_route_5` at 6793aee (built on `slice_route_3`; its sign-off ran with
the configuration of 28b08f0 and the pending list of b8586f3),
`slice_route_4` at e40d337, `top_route_4` at 60566c4 and `slice_place_3` at
5189aa0. The own checks on routed views ran on the databases of
`top_route_5` and `slice_route_3` (`runs/own_checks.rst`), and the cell
count on their placed databases. `runs/signoff.csv` holds the figures of
the sign-off runs of `slice_route_3` and `top_route_5`. The flow at the
commit that carries this file builds the slice of `slice_route_4`; a top
built from it has not been run. The bench, mutant and coverage figures come
from the commit that carries this file.
