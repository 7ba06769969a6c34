# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_place_2.png" width="160" alt="placed slice">
<img src="runs/images/top_route_2.png" width="110" alt="top at global route">

The slice after placement in `slice_place_2`, with the banks on the west
edge, the configuration macros in the second column and the spine edge to
the east. The top at global route in `top_route_2`, with eight slice
abstracts in two columns and the top's own logic in the north band and the
spine.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). Timing before routing is with
estimated parasitics, and every figure that rests on the typical-only macro
views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| main clock, slice | 850 MHz at SS | WNS +0.09 ps placed (ideal clock), +5.0 ps after the clock tree | `slice_place_3`, `slice_route_1` |
| main clock, top | 850 MHz at SS | WNS +34.4 ps at global route, after the H-tree and repair | `top_route_2` |
| hold, top | no violation at FF | WNS +8.0 ps at global route | `top_route_2` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 205,699 (`CAND_DEPTH` 12) | `slice_place_3`, top placement of `top_route_2` |
| slice utilization | 54% placed | 54.1% placed, 56% after the clock tree | `slice_place_3`, `slice_route_1` |
| slice outline | about 2:1 | 69.66 x 140.40 um | `slice_place_3` |
| row channels | at most 12 um | 6.48 um | `top_route_2` |
| SLVT share | at most 25% of cells | slice 0.2% placed, top 19.3% at global route | `slice_place_3`, `top_route_2` |
| hold buffers | under 10% of cell area | slice 1.2% after the tree, top 1.83% at global route | `slice_route_1`, `top_route_2` |
| tap spread | 20 ps | 5.7 ps at SS, 5.0 ps at FF, global route | `top_route_2` |
| insertion, skew | 595 ps, 100 ps | insertion 482.6 ps at SS on the trees with placement parasitics (own check `flat-timing`, H-tree nets unannotated); spread of register arrivals across both levels 92.0 ps at SS with derates at global route | own check `flat-timing`, `top_route_2` |
| static IR drop | 1% slice, 2% top, 3% together | slice 0.41% VDD and 0.52% VSS, top 4.00% and 5.14% (estimate on the tree databases) | own check `flat-ir` |
| flat timing, both levels | no violation at SS and FF | setup -76.6 ps and hold -40.0 ps in the top's own logic on the tree databases before repair; all 16 chain and merge links pass hold | own check `flat-timing` |
| mutants | 26 of 30, control 14 of 20 | top 26 of 30 and 18 of 20, slice passes | `signoff run --only mutants` |
| coverage | 90% of lines and branches | top 99.8% and 99.2%, slice 100% and 99.4% | `signoff run --only coverage` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with both reviews' cases covered
  by named bench runs.
- Full RTL of both levels, the reference model and the self-checking
  testbench with twelve runs, all passing at both levels.
- Mutants: the top's draw catches 26 of 30 (bar 26) and its control draw 18
  of 20. The slice's draws pass as well.
- Coverage at both levels: the top reaches 99.8% of lines and 99.2% of
  branches, the slice 100% of lines and 99.4% of branches (bar 90%).
- Constraints by mode for both levels, the flow through placement for the
  slice and for the top with eight slice abstracts, and the floorplan check.
- The slice's clock tree with the macros clocked ahead of the registers,
  the top's scripted H-tree with the tap report, scan chains at both levels
  (the top's nine chains run through the slices' chains), and global
  routing of both levels with no overflow and timing met.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`):
  scan shift through every chain, four-state reset simulation, SLVT and
  hold-buffer shares, flat timing with clock figures across both levels, and
  static IR drop per rail. CI runs the first three on the placed slice and
  the RTL.

Open:

- Detailed routing has finished at neither level, so there is no GDS, SPEF,
  routed abstract or full `signoff run` yet. The slice's pins are
  drawn 0.024 um wide and 0.24 um tall on the horizontal M4 layer, so a
  wire ending on one breaks the M4 shape rule. The top's first detailed
  route pass left 14,455 markers, 7,498 of them of this kind
  (`top_route_2`).
- Flat timing, clock figures and IR drop have been run only on the tree
  databases with estimated parasitics. There the top misses setup by 76.6
  ps and hold by 40 ps in its own logic before repair, and the top's grid
  drops 4.0% and 5.1% against 2%, on an assumed bump plan.
- Four mutants of the top's draw survive, listed in the mutant report. The
  count meets the bar.
- RTL freeze is not declared. The design is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the two macros |
| `tb/` | testbench `rqa_tb`, reference model, scheduler model, pending list |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib/`) and the setup, floorplan, power grid, placement and clock files of each level |
| `signoff/` | sign-off configuration of each level and the specification's locked limits |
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
    make top-place               # top with eight slice abstracts
    make slice-check             # floorplan and scan targets of the placed slice
    make own-checks              # reset, scan shift and cell-share checks on the newest databases
    make check-bad-inputs        # each own check must fail on its bad input

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

Each run's commit is in `runs/runs.csv`: `slice_place_3` at 5189aa0,
`slice_route_1` at 84fbb48, `top_route_1` at f1a7044 and `top_route_2` at
71339c0. The slice's picture is of `slice_place_2` (798b5aa).
The own checks' figures are in `runs/own_checks.rst` with the databases
they read. The bench, mutant and coverage figures come from the commit that
carries this file.
