# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_route_6.png" width="160" alt="routed slice">
<img src="runs/images/top_route_9.png" width="110" alt="routed top">

The routed slice of `slice_route_6`, drawn from its GDS, with the banks on
the west edge, the two configuration macros in the second column and the
pin edge to the east. The routed top of `top_route_9`, with eight slices in
two columns, the H-tree and the top's own logic in the spine and the north
band.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). Both levels are SIGNOFF PASS:
the slice of `slice_route_6` and the top of `top_route_9`, built on it,
each on the RTL after freeze. The design is not yet signed off, because two
of the project's own checks miss on those databases (flat skew at FF by
0.2 ps, and the slice's input budget on the chain links at SS), and because
the two passing sign-off runs did not come from one `make signoff` of one
commit. Every figure that rests on the typical-only macro views is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS: 28 checks pass, none pending | `slice_route_6` |
| sign-off, top | SIGNOFF PASS | PASS: 29 checks pass, none pending | `top_route_9` |
| main clock, slice | 850 MHz at SS | sign-off setup +15.2 ps in both modes at SS, extracted, 5% OCV; hold +7.6 ps at FF | `slice_route_6` |
| main clock, top | 850 MHz at SS | sign-off setup +62.2 ps at SS, +224.7 ps at TT, +303.8 ps at FF, both modes | `top_route_9` |
| hold, top | no violation | sign-off +25.3 ps at SS, +13.8 ps at TT, +5.4 ps at FF; before the ECO the extracted routed top read -31.4 ps at FF | `top_route_9` |
| clock slew | 60 ps at TT | slice 23.5 ps, top 51.5 ps (sign-off) | `slice_route_6`, `top_route_9` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 206,087 (slice 23,273, top 19,903) on the frozen RTL; the routed slice of `slice_route_6` holds 25,243 and the routed top 22,426 | own check `count-cells`, `top_route_5`; sign-off |
| slice utilization | 54% placed | 54.2% placed, 56.6% routed | `slice_route_6` |
| slice outline | about 2:1, die at most 9,800 um2 | 69.66 x 140.40 um, 9,780 um2 | `slice_route_6` |
| row channels | at most 12 um | 6.48 um | `top_route_9` |
| SLVT share | at most 25% of cells | slice 1.16%, top 12.49%, after the ECO | own check, `slice_route_6`, `top_route_9` |
| hold buffers | under 10% of cell area | slice 2.57%, top 2.65%, after the ECO | own check, `slice_route_6`, `top_route_9` |
| tap spread | 20 ps | 16.8 ps at SS, 15.3 ps at FF, extracted | tap report, `top_route_9` |
| insertion | 595 ps | 546.9 ps at SS, 374.4 ps at FF, flat on the extracted views of both levels | own check `flat-timing`, `top_route_9` |
| skew across both levels | 100 ps | 81.1 ps at SS; **100.2 ps at FF (missed)**, over 28,090 register clock pins; the 16 lockup latches are listed apart | own check `flat-timing`, `top_route_9` |
| flat timing, both levels | no violation at SS and FF | setup +18.0 ps at SS, hold +5.4 ps at FF in both modes; all 16 neighbour links met, worst hold 67.7 ps at FF | own check `flat-timing`, `top_route_9` |
| slice budgets in all eight placements | met | FF passes; **SS misses**: `cand_in_data` arrives 363.7 to 379.1 ps against 360 ps in six placements | own check `budget-report`, `top_route_9` |
| static IR drop | 1% slice, 2% top, 3% together | sign-off: slice 0.33%, top 1.34% VDD and 1.78% VSS from the bumps; own check: slice 0.50% and 0.40%, top 0.80% and 0.75%, together 1.29% and 1.16% | `slice_route_6`, `top_route_9` |
| mutants | 85% of all, 70% of control | top 90% (27 of 30) and 95% (19 of 20), slice 90% and 70% | `top_route_9`, `slice_route_6` |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, slice 100% and 99.4% | `top_route_9`, `slice_route_6` |

## What is closed and what is open

RTL: frozen at commit 798b5aa, then changed once after freeze for three
failing review cases (DR-19 to DR-21 in `doc/design_review.rst`,
`runs/rtl_freeze.rst`). Both layouts stand on the changed RTL.

Closed:

- Specification (`doc/spec.rst`, with the derivation of the main sizes and
  margins), interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Full RTL of both levels, the reference model and the self-checking
  testbench, passing at both levels, with mutants and coverage above their
  bars.
- The slice from RTL to GDS and SIGNOFF PASS (`slice_route_6`).
- The top from RTL to GDS on that slice and SIGNOFF PASS (`top_route_9`):
  scan through the slices' chains stitched by region, the scripted H-tree
  with its tap report, routing, an ECO stage against the extracted routed
  top (hold, slew and setup repair, slow clock leaves), final database and
  GDS.
- Own checks on those databases, each seen to fail on its bad input
  (`runs/own_checks.rst`): scan shift through every chain of both levels,
  four-state reset simulation, SLVT and hold-buffer shares, static IR drop
  per rail and the tap report. The hand-off views (`make handoff`) were
  built from `top_route_8` on the same slice, and not again from
  `top_route_9`.
- `make signoff` runs both levels to GDS with their ECO stages, both
  sign-offs, the own checks and the hand-off in one command. Its first run
  (`top_route_8`, at 2678d53 from an empty `build/`) gave SIGNOFF PASS for
  the slice and FAIL for the top, on three stale pending rows and clock slew.

Open (rows in `signoff/pending`):

- Flat skew across both levels at FF, 100.2 ps against 100 on
  `top_route_9` (98.6 ps on `top_route_8`): the band's earliest register
  against a slice's latest. The tree stage now brings each local tree to at
  least the slices' mean arrival instead of the nearest delay stage.
- The slice's input budget on the chain links at SS: `cand_in_data`
  arrives up to 379.1 ps after the receiver's mean clock against 360 ps
  (flat timing meets these links with +18.0 ps). The sender's output buffer
  was sized for the 5 fF of the slice's SDC and drives up to 28.4 fF. The
  SDC now gives the chain outputs 30 fF.
- Both fixes are committed and are being built as `slice_route_8` and
  `top_route_10` by `make signoff`; the first slice with the 30 fF load
  (`slice_route_7`) missed hold by 1.8 ps at FF on `scan_in[2]`, so the
  slice's hold margin at global route went from 22 to 30 ps. Neither has a
  result in this file yet.
- Release 1.0 is not declared: no single `make signoff` from a clean
  checkout has yet given SIGNOFF PASS at both levels with every own check
  passing.
- Mutant survivors at the top that no test at the top's ports can see:
  the bank clear's count inverted (equivalent: the banks are cleared in the
  second half of initialization instead of the first), the configuration
  macro's enable held at 1 (reads while idle, whose data nothing uses), and
  the chain's local valid held at 1 (a valid hint of priority 0 acts as no
  hint).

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
    make signoff                 # both levels to GDS with their ECO stages, sign-off at both levels,
                                 # the own checks and the hand-off; build/signoff_summary.txt

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

Each run's commit is in `runs/runs.csv`. `slice_route_6` was built by
`make slice-final` and `make signoff` at 2678d53. `top_route_8` is that
`make signoff`'s top, whose ECO stage ran at 8ba548d. `top_route_9` took
`top_route_8`'s global-route database (the stages before it hash to the
same inputs) and ran its detailed route at 62fa650 and its ECO and final stages at
b140215,
and its sign-off at 479f86f. `runs/signoff.csv` holds the sign-off figures
of `slice_route_6` and `top_route_9`. The own checks of the top ran on the
final views of `top_route_9` on `slice_route_6`; the cell count comes from the
placed databases of `top_route_5`. The flow at the commit that carries this
file builds neither `slice_route_6` nor `top_route_9` exactly, since the
slice's chain loads and hold margin and the top's tree balance changed for
the two own-check misses.
