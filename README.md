# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/top_route_22.png" width="110" alt="routed top">

The routed top `top_route_22` of the third release run of 1.2: eight
slices in two columns, the H-tree, and the top's own logic in the spine and
the north band.

## Release

Release 1.1 is commit c727ba3, and release 1.0 is commit ad34700. Each was
built by one `make signoff` from an empty `build/` at its own commit and
signed off at both levels under `--release` (`runs/release_1_1.rst`,
`runs/release_1_0.rst`), and each builds again from its own checkout.
Release 1.1 added a clock gate in front of every macro clock pin of the
slice and cut the power with the function unchanged (`runs/power_1_1.rst`).

Since release 1.1, `main` mends five defects that testing at the ports
found, each with a test that failed before its mend (`runs/rtl_freeze.rst`,
Changes for the defects found at the ports):

- a grant applied ahead of an older record of its flow, when a second
  record of the flow waited in the slice, when a waiting APB access held
  the record's configuration macro, or when the record waited in the hub
  for credit while `burst_ready` stayed high;
- an APB access completing inside a main reset, and a response word that
  a main reset could change while its acknowledge was still seen;
- a dropped or emptied request of zero bytes that was never made again;
- at the slice's ports, a record and a grant of one flow in one cycle
  applied grant first, and a queue depth then a piggyback kept type 1.

The extractor now parses every header that starts in a beat in one cycle,
so a request behind a chain of short headers no longer takes 21 cycles
(DR-34, `header_chain`). The list depth is 8, which brings the design
nearest the planned cell count (`runs/cand_depth_sizing.rst`). The
documents describe the mended design, and the reviews of the port mends
and of the latency mend (DR-34 to DR-41 in `doc/design_review.rst`) are
recorded.

Three release runs of 1.2 have been made, and none is a release. The
first (c5565d9, `runs/release_1_2_run_1.rst`) failed the top's crossing
check on a name and missed the cell count. The second (cc145a2,
`runs/release_1_2_run_2.rst`) failed only the top's record, on a wire
length 3.9% below a trial's. The third (7bd7d5d,
`runs/release_1_2_run_3.rst`) signed off the slice under `--release` and
passed every own check; the top failed sign-off's electrical check on one
pin at 333.6 ps of slew at SS (limit 320 ps) and its record on a wire
length 2.0% above the second run's (band 2%).

Both misses came from the flow. The slice's detailed route did not repeat
from one build to the next, and the top's timing-driven placement follows
the slice's timing views; the slice now routes in a session of its own,
and two builds of it give the same layout and byte-equal views
(`runs/rebuild_repeat.rst`). The top's ECO estimated the nets it changed
until they were routed; it now takes a second round on the routed ECO for
slew and capacitance. The record holds the placement, slack and routing
figures of a build of both levels at 26702d8 (`slice_route_24`,
`top_route_23`), and the next `make signoff` from an empty `build/` is to
release them.

## Targets

Figures come from the third release run of 1.2 at 7bd7d5d (`slice_route_23`,
`top_route_22`, `runs/release_1_2_run_3.rst`) unless the last column names
another run (`runs/runs.csv` names each run's commit). That run is not a
release: the top failed sign-off's electrical check on one pin's slew and
its record on the wire length. Every figure that rests on the typical-only
macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS under `--release`, 28 checks | `slice_route_23` |
| sign-off, top | SIGNOFF PASS | **FAIL** under `--release`: 27 checks passed; `electrical` failed on one pin at 333.6 ps of slew at SS (limit 320 ps), `record` on the wire length (443,705 um against 434,962 recorded, band 2%) | `top_route_22` |
| main clock, slice | 850 MHz at SS | sign-off setup +16.4 ps at SS, extracted, 5% OCV; hold +7.4 ps at FF | `slice_route_23` |
| main clock, top | 850 MHz at SS | sign-off setup +18.5 ps at SS, +214.9 ps at TT, +296.7 ps at FF, both modes | `top_route_22` |
| hold, top | no violation | sign-off +22.6 ps at SS, +11.8 ps at TT, +6.0 ps at FF | `top_route_22` |
| clock slew | 60 ps at TT | slice 17.3 ps, top 24.0 ps (sign-off) | `slice_route_23`, `top_route_22` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 on the bench's one-beat bursts; at most 19 for queue depths behind chains of 0 to 14 6-byte headers on slices 3 and 7 (1,440 bursts), 21 before the extractor took three headers a cycle | bench `latency`, `header_chain` |
| cells, whole design as placed | about 206,000 | 207,946 (slice 23,342, top 21,210), 0.9% above; routed, the slice holds 24,391 cells and the top 23,947 | own check `count-cells`; shares check |
| slice utilization | 54% placed | 55.1% routed (sign-off) | `slice_route_23` |
| slice outline | about 2:1, die at most 9,800 um2 | 69.66 x 140.40 um, 9,780 um2 | `slice_route_23` |
| row channels | at most 12 um | 6.48 um | `top_route_11` (same floorplan) |
| power, slice, TT on the workload | release 1.1: at most 25.7 mW (70% of 1.0) | 1.0: 36.81 mW; 1.1: 19.90 mW; now 19.52 mW | 1.0: `slice_route_10`; 1.1: `slice_route_14`; `slice_route_23` |
| power, top with eight slices | release 1.1: at most 216 mW | 1.0: 308.97 mW; 1.1: 173.61 mW; now 171.43 mW | 1.0: `top_route_12`; 1.1: `top_route_15`; `top_route_22` |
| SLVT share | at most 25% of cells | slice 5.67%, top 0.31%, after the ECO | own check |
| hold buffers | under 10% of cell area | slice 2.20% (710 buffers), top 3.25% (1,508), after the ECO | own check |
| tap spread | 20 ps | 15.4 ps at SS, 13.8 ps at FF, flat on the extracted views | own check `flat-timing` |
| insertion | 595 ps | 543.8 ps at SS, 364.3 ps at FF, flat on the extracted views of both levels | own check `flat-timing` |
| skew across both levels | 100 ps | registers 51.6 ps at SS and 68.5 ps at FF; 83.8 and 68.5 ps with the 48 macro clock pins | own check `flat-timing` |
| flat timing, both levels | no violation at SS and FF | both modes pass setup and hold at SS and FF: setup +18.5 ps at SS, hold +6.0 ps at FF; all 16 neighbour links met, worst hold 61.6 ps at FF | own check `flat-timing` |
| slice budgets in all eight placements | met | pass at SS and FF; `cand_in_data` at most 289.5 of 360 ps | own check `budget-report` |
| static IR drop | 1% slice, 2% top, 3% together | sign-off: slice 0.23% VDD and 0.22% VSS, top 1.00% and 0.94% from the bumps; own check together 1.12% and 0.98% | `slice_route_23`, `top_route_22`; own check `flat-ir` |
| mutants | 85% of all, 70% of control | top 90% (27 of 30) and 85% (17 of 20), slice 100% (30 of 30) and 95% (19 of 20) | `top_route_22`, `slice_route_23`; `doc/verification.rst` |
| coverage | 90% of lines and branches | top 99.8% and 99.6%, slice 100% and 100% | `top_route_22`, `slice_route_23` |

## What is closed and what is open

Closed:

- Specification with the derivation of the main sizes and margins
  (`doc/spec.rst`), interface (`doc/interface.rst`), design review
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- RTL of both levels, frozen at 798b5aa and changed after the freeze for
  three review cases, the port mends and the latency behind header chains
  (`runs/rtl_freeze.rst`); the reference model and
  the self-checking testbench, with mutants and coverage above their bars
  (`doc/verification.rst`).
- Both levels from RTL to GDS by `make signoff` at one commit, with
  sign-off at both levels, the own checks and the hand-off views
  (releases 1.0 and 1.1, on the RTL before the port mends).
- Flat skew across both levels with the macro clock pins, since the
  slice's clock step moves sinks across a macro (83.8 ps at SS in the
  third release run of 1.2, against 112.9 ps on the trial before it).
- Repeatable slice builds: two builds at 80a43d7 from empty build folders
  give equal layouts and byte-equal views for the top.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`).
- The classes of failure met in earlier runs, each fixed at its cause and
  described in its run record under `runs/`.

Open (detail and figures in `doc/open_items.rst`):

- No release on the mended RTL. The third release run (7bd7d5d) failed
  the top's electrical check on one pin's slew and its record on the wire
  length; every other check of both levels and every own check passed.
  The flow's causes are mended, the record holds a build of the mended
  flow, and the next `make signoff` from an empty `build/` is to release
  it.
- `apb_pready` falls asynchronously when a main reset meets a completing
  access (DR-35).
- Mutant survivors, among them top 109, which no argument shows
  unreachable at the ports, and top 95, which reasoning finds unreachable
  but sign-off's proof did not settle (`doc/verification.rst`, Survivors).
- The reference model is stricter than the interface note on a waiting
  request's priority.
- Scan exit is checked on the slice alone, and a stuck-at fault on a clock
  gate's enable is not detectable in test mode (DR-31, DR-32).
- Hold at FF is the tightest figure at both levels.
- The top's databases differ in their bytes from one rebuild to the next
  from detailed placement on, though a rebuild around one slice has
  repeated every logged figure; the slice's GRT-0183 restart is
  unexercised; the top's ECO route leans on the H-tree's read-back, took
  21 router passes on the trial `top_route_20` and 5 in the third release
  run, and its second round, when it acts, routes over the whole die again.
- Figures on the macros' paths rest on typical-only views.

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
| `doc/` | specification, interface, verification notes, design review, integration notes |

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
    make own-checks              # reset, reset pulse, scan shift, scan exit and cell-share checks on the newest
                                 # databases
    make check-bad-inputs        # each own check must fail on its bad input
    make flat-timing flat-ir     # flat timing, clock figures and IR drop across both levels
    make budget-report           # the slice's port budgets in each of its eight placements, flat
    make handoff                 # hand-off views of both levels and their manifest in build/handoff
    make slice-power STAGE=4_cts # the slice's power at TT on a stage's database with the workload's
                                 # activity, before routing (a flow report, not a sign-off check)
    make signoff                 # both levels to GDS with their ECO stages, sign-off at both levels
                                 # under the release bars, the own checks and the hand-off;
                                 # build/signoff_summary.txt

`build/` holds every generated file and may be a link to a cache folder.

## Figures in this file

The figures come from the third release run of 1.2 at 7bd7d5d
(`slice_route_23` and `top_route_22`, `runs/release_1_2_run_3.rst`),
unless a row names another run; that run is not a release, since the top
failed sign-off's electrical check and its record. The release 1.0 and 1.1 power figures come from
`slice_route_10`, `top_route_12`, `slice_route_14` and `top_route_15`, and
the row channels from `top_route_11`, whose floorplan the top still uses.
`runs/runs.csv` names the commit of every run.
