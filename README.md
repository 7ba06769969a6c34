# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/top_route_15.png" width="110" alt="routed top">

The routed top of release 1.1 (`top_route_15`): eight slices in two
columns, the H-tree, and the top's own logic in the spine and the north
band.

## Release

Release 1.1 is commit c727ba3, and release 1.0 is commit ad34700. Each was
built by one `make signoff` from an empty `build/` at its own commit and
signed off at both levels under `--release` (`runs/release_1_1.rst`,
`runs/release_1_0.rst`), and each builds again from its own checkout.
Release 1.1 added a clock gate in front of every macro clock pin of the
slice (`doc/spec.rst`, Macro clock gates; DR-24 to DR-33 in
`doc/design_review.rst`) and cut the power with the function unchanged
(`runs/power_1_1.rst`). The figures below are release 1.1's.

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

The documents describe the mended design, and a review of the mends
(DR-34 to DR-38 in `doc/design_review.rst`) is recorded. `main` also
carries release 1.2's trials (hold repair by class of path, the slice
tree's branch buffers, a top without SLVT; `runs/slice_route_16.rst`,
`runs/top_route_16.rst`).

Both levels were laid out again on the mended RTL at 971b587
(`slice_route_18`, `top_route_18`). The slice needed 6.48 um between its
configuration macros, since the grant folds raised the nets crossing the
column (`runs/slice_route_18.rst`). No release has been made on the
mended RTL yet, so the figures below are still release 1.1's, on the
RTL before the mends; the trials' figures are in their run records.
`runs/signoff.csv` holds the figures of `slice_route_18` and
`top_route_18`, written by sign-off with `--record`, for the release run
to compare against; the top's power (177.16 mW) was written once the
slice's whole sign-off on `slice_route_18` had passed (`runs/top_route_18.rst`).

## Targets

Figures come from the release run unless the last column names another run
(`runs/runs.csv` names each run's commit). Every figure that rests on the
typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS under `--release`: 28 checks pass, none pending | `slice_route_14` |
| sign-off, top | SIGNOFF PASS | PASS under `--release`: 29 checks pass, none pending | `top_route_15` |
| main clock, slice | 850 MHz at SS | sign-off setup +15.9 ps in both modes at SS, extracted, 5% OCV; hold +13.2 ps at FF | `slice_route_14` |
| main clock, top | 850 MHz at SS | sign-off setup +39.3 ps at SS, +214.9 ps at TT, +296.2 ps at FF, both modes | `top_route_15` |
| hold, top | no violation | sign-off +26.8 ps at SS, +13.5 ps at TT, +6.9 ps at FF | `top_route_15` |
| clock slew | 60 ps at TT | slice 47.6 ps, top 30.6 ps (sign-off) | `slice_route_14`, `top_route_15` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 on the bench's one-beat bursts, and up to 19 for slices 3 and 7 when the header ends in a later beat | bench `latency` |
| cells, whole design as placed | about 206,000 | 211,054 (slice 23,866, top 20,126), 2.5% above, clock gates counted; routed, the slice holds 26,763 cells and the top 21,946 | own check `count-cells`, run by hand on the release run's placed databases; shares check |
| slice utilization | 54% placed | 58.8% routed (sign-off) | `slice_route_14` |
| slice outline | about 2:1, die at most 9,800 um2 | 69.66 x 140.40 um, 9,780 um2 | `slice_route_14` |
| row channels | at most 12 um | 6.48 um | `top_route_11` (same floorplan) |
| power, slice, TT on the workload | release 1.1: at most 25.7 mW (70% of 1.0) | 1.0: 36.81 mW; 1.1: 19.90 mW | 1.0: `slice_route_10`; 1.1: `slice_route_14` |
| power, top with eight slices | release 1.1: at most 216 mW | 1.0: 308.97 mW; 1.1: 173.61 mW | 1.0: `top_route_12`; 1.1: `top_route_15` |
| SLVT share | at most 25% of cells | slice 2.42%, top 12.59%, after the ECO | own check |
| hold buffers | under 10% of cell area | slice 6.72% (2,400 buffers), top 2.14% (942), after the ECO | own check |
| tap spread | 20 ps | 10.3 ps at SS, 9.2 ps at FF, extracted | tap report |
| insertion | 595 ps | 531.7 ps at SS, 368.8 ps at FF, flat on the extracted views of both levels | own check `flat-timing` |
| skew across both levels | 100 ps | 66.3 ps at SS, 94.5 ps at FF, over 28,090 register clock pins; the 14 lockup latches are listed apart | own check `flat-timing` |
| flat timing, both levels | no violation at SS and FF | both modes pass at SS and FF: setup +18.2 ps at SS, hold +6.9 ps at FF; all 16 neighbour links met, worst hold 59.7 ps at FF | own check `flat-timing` |
| slice budgets in all eight placements | met | pass at SS and FF; the smallest margin 29.4 ps (`cfg_rsp_rdata` of `u_slice_6`, early, SS); `cand_in_data` at most 283.1 of 360 ps | own check `budget-report` |
| static IR drop | 1% slice, 2% top, 3% together | sign-off: slice 0.37% VDD and 0.30% VSS, top 1.31% and 1.22% from the bumps; own check: slice 0.36% and 0.39%, top 0.76% and 0.71%, together 1.12% and 1.11% | `slice_route_14`, `top_route_15` |
| mutants | 85% of all, 70% of control | top 90% (27 of 30) and 95% (19 of 20), slice 93.3% (28 of 30) and 85% (17 of 20) | `top_route_15`, `slice_route_14` |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, slice 100% and 99.5% | `top_route_15`, `slice_route_14` |

## What is closed and what is open

Closed:

- Specification with the derivation of the main sizes and margins
  (`doc/spec.rst`), interface (`doc/interface.rst`), design review
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- RTL of both levels, frozen at 798b5aa and changed once after the freeze
  for three review cases (`runs/rtl_freeze.rst`); the reference model and
  the self-checking testbench, with mutants and coverage above their bars
  (`doc/verification.rst`).
- Both levels from RTL to GDS by `make signoff` at one commit, with
  sign-off at both levels, the own checks and the hand-off views.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`).
- The classes of failure met in earlier runs, each fixed at its cause and
  described in its run record under `runs/`.

Open (detail and figures in `doc/open_items.rst`):

- No release on the mended RTL: both levels are laid out on it as trials
  (`slice_route_18`, `top_route_18`), and the next release is one
  `make signoff` at `main`.
- One burst with a long chain of short headers ahead of a record takes
  its request 21 cycles from slice 7, against 20 allowed (DR-34), before
  and after the mends.
- `apb_pready` falls asynchronously when a main reset meets a completing
  access (DR-35).
- Mutant survivors, some of them reachable at the ports
  (`doc/verification.rst`, Survivors).
- The reference model is stricter than the interface note on a waiting
  request's priority.
- Scan exit is checked on the slice alone, and a stuck-at fault on a clock
  gate's enable is not detectable in test mode (DR-31, DR-32).
- Hold at FF is the tightest figure at both levels.
- Rebuilds repeat the final slacks but not the wiring; the slice's
  GRT-0183 restart is unexercised; the top's ECO route leans on the
  H-tree's read-back.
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

The figures come from the release run of 1.1 at c727ba3 (`slice_route_14`,
`top_route_15`) unless a row names another run, and describe the RTL
before the port mends. The mended RTL's trial figures come from
`slice_route_18` and `top_route_18` at 971b587. The release 1.0 power
figures come from `slice_route_10` and `top_route_12`, and the row channels
from `top_route_11`, whose floorplan the top still uses. `runs/runs.csv`
names the commit of every run.
