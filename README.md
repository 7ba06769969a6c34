# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_route_2.png" width="160" alt="routed slice">
<img src="runs/images/top_route_2.png" width="110" alt="top at global route">

The routed slice of `slice_route_2`, drawn from its GDS, with the banks on
the west edge, the configuration macros in the second column and the spine
edge to the east. The top at global route in `top_route_2`, with eight slice
abstracts in two columns and the top's own logic in the north band and the
spine.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.csv` names each run's commit). Timing before routing is with
estimated parasitics, and every figure that rests on the typical-only macro
views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | OPEN: 26 checks pass, DRC and LVS among them; one register's clock edge at TT is 60.46 ps against 60 (pending) | `slice_route_2` |
| sign-off, top | SIGNOFF PASS | not run: the top's detailed route had not finished | `top_route_3` |
| main clock, slice | 850 MHz at SS | sign-off setup +15.1 ps, hold +0.36 ps, both modes, SS, TT and FF, extracted, 5% OCV | `slice_route_2` |
| main clock, top | 850 MHz at SS | WNS +20.8 ps at global route, after the H-tree and repair, on the routed slice's views | `top_route_3` |
| hold, top | no violation at FF | WNS +8.1 ps at global route | `top_route_3` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 205,699 (`CAND_DEPTH` 12) | `slice_place_3`, top placement of `top_route_2` |
| slice utilization | 54% placed | 54.1% placed, 56.0% routed | `slice_place_3`, `slice_route_2` |
| slice outline | about 2:1 | 69.66 x 140.40 um | `slice_place_3` |
| row channels | at most 12 um | 6.48 um | `top_route_3` |
| SLVT share | at most 25% of cells | slice 2.31% routed, top 19.3% at global route | `slice_route_2`, `top_route_2` |
| hold buffers | under 10% of cell area | slice 1.29% routed, top 1.83% at global route | `slice_route_2`, `top_route_2` |
| tap spread | 20 ps | 5.5 ps at SS, 4.9 ps at FF, after the tree | `top_route_3` |
| insertion | 595 ps | 542.4 ps at SS to the latest slice register, after the tree with placement parasitics | `top_route_3` |
| skew across both levels | 100 ps | 143.3 ps at SS after the tree (missed): a clock detour buffer inside the slice clocks about 90 of its registers 125 ps late | `top_route_3`, `slice_route_2` |
| static IR drop | 1% slice, 2% top, 3% together | slice 0.52% VDD and 0.39% VSS (sign-off); top 0.98% and 0.91%, 1.48% and 1.32% together (own check on copies of the tree databases with the new grid) | `slice_route_2`, own check `flat-ir` |
| flat timing, both levels | no violation at SS and FF | not run on routed views; on the tree databases before repair, setup -76.6 ps and hold -40.0 ps in the top's own logic | own check `flat-timing` |
| mutants | 26 of 30, control 14 of 20 | top 26 of 30 and 18 of 20; slice 90% and 70% | `signoff run --only mutants`, `slice_route_2` |
| coverage | 90% of lines and branches | top 99.8% and 99.2%, slice 100% and 99.4% | `signoff run --only coverage` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with both reviews' cases covered
  by named bench runs.
- Full RTL of both levels, the reference model and the self-checking
  testbench with twelve runs, all passing at both levels.
- Mutants and coverage at both levels, above their bars, with coverage in
  CI.
- The slice from RTL to GDS: scan, its own clock tree with the macros
  clocked ahead of the registers, routing with no marker, an ECO stage on
  the routed database, extraction and the GDS. Its sign-off run passes 26
  checks, among them DRC, LVS, IR drop, gate-level simulation, equivalence
  and timing in both modes at SS, TT and FF.
- The top's scripted H-tree with the tap report, scan chains at both levels
  (the top's nine chains run through the slices' chains), and global
  routing of the top on the routed slice's views with timing met.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`):
  scan shift through every chain, four-state reset simulation, SLVT and
  hold-buffer shares, floorplan and utilization, flat timing with clock
  figures across both levels, and static IR drop per rail. The slice's scan
  shift, shares and floorplan checks pass on its routed database.

Open:

- The slice's sign-off is OPEN on one item: the clock edge of
  `u_list.entry_q[600]` is 60.46 ps at TT against 60. It needs a buffer
  beside the register, and so a routing ECO.
- The top's detailed route was still running when this file was written,
  held at 105 markers of the Rect Only kind on M2 to M5 after seventeen
  passes (`top_route_3`), so the top has no GDS and no `signoff run` yet, and flat timing, the clock
  figures and IR drop have not been run on routed views of both levels.
- Skew across both levels is 143.3 ps after the top's tree against 100 ps.
  A detour buffer on one of the slice's clock nets, added where the net
  crossed the configuration column, clocks about 90 registers 125 ps late.
  The slice's tree has to keep its leaf clusters off the column.
- Four mutants of the top's draw survive, listed in the mutant report. The
  count meets the bar.
- RTL freeze is not declared, since the top has not been through sign-off.
  The RTL has not changed since 798b5aa. The design is not signed off.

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
    make slice-final             # slice: clock tree, route, ECO, final database, GDS and timing
    make top-final               # top with eight slice instances, to the GDS
    make slice-check             # floorplan and scan targets of the slice's newest database
    make own-checks              # reset, scan shift and cell-share checks on the newest databases
    make check-bad-inputs        # each own check must fail on its bad input
    make flat-timing flat-ir     # flat timing, clock figures and IR drop across both levels

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

Each run's commit is in `runs/runs.csv`: `slice_place_3` at 5189aa0,
`slice_route_2` at d845064, `top_route_2` at 71339c0 and `top_route_3` at
1d0076a. The own IR figures come from copies of the tree databases made at
1d0076a (`runs/own_checks.rst`). The bench, mutant and coverage figures
come from the commit that carries this file.
