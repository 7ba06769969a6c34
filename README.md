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
<img src="runs/images/top_place_2.png" width="110" alt="placed top">

The slice after placement (banks on the west edge, configuration macros in
the second column, spine edge to the east) and the top with eight slice
abstracts in two columns around the spine.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`.
Timing before the clock tree is with ideal clocks and placement parasitics,
and every figure that rests on the typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| main clock, slice | 850 MHz at SS | WNS +0.6 ps placed, ideal clocks (estimate) | `slice_place_2` |
| main clock, top | 850 MHz at SS | WNS +21.4 ps placed, ideal clocks (estimate) | `top_place_2` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 | bench `latency` |
| cells, whole design as placed | about 206,000 | 205,458 (`CAND_DEPTH` 12) | `slice_place_2`, `top_place_2` |
| slice utilization, placed | 54% | 54% | `slice_place_2` |
| slice outline | about 2:1 | 69.66 x 140.40 um | `slice_place_2` |
| row channels | at most 12 um | 6.48 um | `top_place_2` |
| SLVT share | at most 25% of cells | slice 0.5%, top 20.4% placed (taps out) | `slice_place_2`, `top_place_2` |
| skew, insertion, tap spread | 100 ps, 595 ps, 20 ps | not measured yet (no clock tree) | |
| hold buffers | under 10% of cell area | not measured yet | |
| static IR drop | 3% (1% slice, 2% top) | not measured yet | |
| flat timing, both levels, SS and FF | no violation | not run yet | |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`).
- Full RTL of both levels, the reference model and the self-checking
  testbench with twelve runs.
- Constraints by mode for both levels, the flow through placement for the
  slice and for the top with eight slice abstracts, and the floorplan check.

Open (listed in `tb/pending` with figures):

- Bench runs that fail on the RTL as it stands, each with its case.
- Clock trees, routing, GDS, sign-off of both levels, flat timing and the
  project's own checks on a final layout. The design is not signed off.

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
Yosys with `read_slang`, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is
signed off.

## Use

    make ci                      # the test command: bench at both levels, slice through placement, early checks
    make slice-place             # slice: synthesis, floorplan, scan swap, placement
    make top-place               # top with eight slice abstracts
    make slice-check             # floorplan and scan targets of the placed slice

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

The layout figures come from the runs of commit 798b5aa (`slice_place_2`,
`top_place_2`).
The bench figures come from the bench of the commit that carries this file.
