# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/top_route_24.png" width="110" alt="routed top">

The routed top `top_route_24` of release 1.2: eight slices in two columns,
the H-tree, and the top's own logic in the spine and the north band.

## Release

Release 1.2 is commit c27782b, release 1.1 is commit c727ba3 and release
1.0 is commit ad34700. Each was built by one `make signoff` from an empty
`build/` at its own commit and signed off at both levels under `--release`
(`runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`),
and each builds again from its own checkout. Release 1.1 added a clock
gate in front of every macro clock pin of the slice and cut the power with
the function unchanged (`runs/power_1_1.rst`).

Release 1.2 mends five defects that testing at the ports found, each with
a test that failed before its mend (`runs/rtl_freeze.rst`, Changes for the
defects found at the ports):

- a grant applied ahead of an older record of its flow, when a second
  record of the flow waited in the slice, when a waiting APB access held
  the record's configuration macro, or when the record waited in the hub
  for credit while `burst_ready` stayed high;
- an APB access completing inside a main reset, and a response word that
  a main reset could change while its acknowledge was still seen;
- a dropped or emptied request of zero bytes that was never made again;
- at the slice's ports, a record and a grant of one flow in one cycle
  applied grant first, and a queue depth then a piggyback kept type 1.

Its extractor parses every header that starts in a beat in one cycle, so
a request behind a chain of short headers takes at most 19 cycles, where
release 1.1 took 21 (DR-34, `header_chain`). The list depth is 8, which
brings the design nearest the planned cell count
(`runs/cand_depth_sizing.rst`). The reviews of the port mends and of the
latency mend are DR-34 to DR-41 in `doc/design_review.rst`. Three earlier
release runs of 1.2 did not sign off the top, and the flow was mended
after each (`runs/release_1_2_run_1.rst` to `runs/release_1_2_run_3.rst`).

## Targets

Figures come from the release run of 1.2 at c27782b (`slice_route_25`,
`top_route_24`, `runs/release_1_2.rst`) unless the last column names
another run (`runs/runs.csv` names each run's commit). Every figure that
rests on the typical-only macro views is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS under `--release`, 28 checks | `slice_route_25` |
| sign-off, top | SIGNOFF PASS | PASS under `--release`, 29 checks | `top_route_24` |
| main clock, slice | 850 MHz at SS | sign-off setup +15.5 ps at SS, extracted, 5% OCV; hold +7.3 ps at FF | `slice_route_25` |
| main clock, top | 850 MHz at SS | sign-off setup +20.5 ps at SS, +213.6 ps at TT, +296.6 ps at FF, both modes | `top_route_24` |
| hold, top | no violation | sign-off +27.1 ps at SS, +14.4 ps at TT, +3.6 ps at FF | `top_route_24` |
| clock slew | 60 ps at TT | slice 17.4 ps, top 34.6 ps (sign-off) | `slice_route_25`, `top_route_24` |
| burst data | 128 bits a cycle | 128.000 | bench `workload` |
| grants | 1 a cycle | 1.000 | bench `workload` |
| requests | 1 a cycle | 1.000 | bench `workload` |
| request latency | at most 20 cycles | 18 on the bench's one-beat bursts; at most 19 for queue depths behind chains of 0 to 14 6-byte headers on slices 3 and 7 (1,440 bursts), 21 before the extractor took three headers a cycle | bench `latency`, `header_chain` |
| cells, whole design as placed | about 206,000 | 207,925 (slice 23,342, top 21,189), 0.9% above; routed, the slice holds 24,391 cells and the top 23,809 | own check `count-cells`; shares check |
| slice utilization | 54% placed | 55.1% routed (sign-off) | `slice_route_25` |
| slice outline | about 2:1, die at most 9,800 um2 | 69.66 x 140.40 um, 9,780 um2 | `slice_route_25` |
| row channels | at most 12 um | 6.48 um | `top_route_11` (same floorplan) |
| power, slice, TT on the workload | release 1.1: at most 25.7 mW (70% of 1.0) | 1.0: 36.81 mW; 1.1: 19.90 mW; 1.2: 19.52 mW | 1.0: `slice_route_10`; 1.1: `slice_route_14`; 1.2: `slice_route_25` |
| power, top with eight slices | release 1.1: at most 216 mW | 1.0: 308.97 mW; 1.1: 173.61 mW; 1.2: 171.34 mW | 1.0: `top_route_12`; 1.1: `top_route_15`; 1.2: `top_route_24` |
| SLVT share | at most 25% of cells | slice 5.50%, top 0.53%, after the ECO | own check |
| hold buffers | under 10% of cell area | slice 2.20% (710 buffers), top 3.26% (1,510), after the ECO | own check |
| tap spread | 20 ps | 16.2 ps at SS, 14.5 ps at FF, flat on the extracted views | own check `flat-timing` |
| insertion | 595 ps | 541.8 ps at SS, 364.2 ps at FF, flat on the extracted views of both levels | own check `flat-timing` |
| skew across both levels | 100 ps | registers 50.0 ps at SS and 68.7 ps at FF; 82.5 and 68.7 ps with the 48 macro clock pins | own check `flat-timing` |
| flat timing, both levels | no violation at SS and FF | both modes pass setup and hold at SS and FF: setup +20.5 ps at SS, hold +3.6 ps at FF; all 16 neighbour links met, worst hold 66.5 ps at FF | own check `flat-timing` |
| slice budgets in all eight placements | met | pass at SS and FF; smallest margin 5.6 ps (`cand_out_data` of `u_slice_4` at SS); `cand_in_data` at most 288.9 of 360 ps | own check `budget-report` |
| static IR drop | 1% slice, 2% top, 3% together | sign-off: slice 0.23% VDD and 0.22% VSS, top 0.97% and 0.94% from the bumps; own check together 1.01% and 1.04% | `slice_route_25`, `top_route_24`; own check `flat-ir` |
| mutants | 85% of all, 70% of control | top 90% (27 of 30) and 85% (17 of 20), slice 100% (30 of 30) and 95% (19 of 20) | `top_route_24`, `slice_route_25`; `doc/verification.rst` |
| coverage | 90% of lines and branches | top 99.8% and 99.6%, slice 100% and 100% | `top_route_24`, `slice_route_25` |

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
  sign-off at both levels under `--release`, the own checks and the
  hand-off views (releases 1.0, 1.1 and 1.2; 1.2 on the mended RTL).
- The port defects and the latency behind header chains, each with the
  test that failed before its mend, laid out in release 1.2.
- Flat skew across both levels with the macro clock pins, since the
  slice's clock step moves sinks across a macro (82.5 ps at SS in
  release 1.2, against 112.9 ps on the trial before the step).
- Repeatable slice builds: two builds at 80a43d7 from empty build folders
  give equal layouts and byte-equal views for the top, and the release
  run's slice repeats them.
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`).
- The classes of failure met in earlier runs, each fixed at its cause and
  described in its run record under `runs/`.

Open (detail and figures in `doc/open_items.rst`):

- `apb_pready` falls asynchronously when a main reset meets a completing
  access (DR-35).
- Mutant survivors, among them top 109, which no argument shows
  unreachable at the ports, and top 95, which reasoning finds unreachable
  but sign-off's proof did not settle (`doc/verification.rst`, Survivors).
- The reference model is stricter than the interface note on a waiting
  request's priority.
- The interface note's Ordering does not state that a newer request of
  the highest priority in one column can leave before an older one that
  waits behind raised worse requests in the other column.
- Scan exit is checked on the slice alone, and a stuck-at fault on a clock
  gate's enable is not detectable in test mode (DR-31, DR-32).
- Hold at FF is the tightest figure at both levels (+3.6 ps at the top
  and in flat timing), and the slice's `cand_out_data` budget has 5.6 ps
  to spare in `u_slice_4` at SS.
- `header_chain` sweeps slices 3 and 7 only; a wider sweep of all eight
  slices ran outside the bench (`runs/release_1_2.rst`).
- The top's databases differ in their bytes from one rebuild to the next
  from detailed placement on, though a rebuild around one slice has
  repeated every logged figure; the slice's GRT-0183 restart is
  unexercised; the top's ECO route leans on the H-tree's read-back, took
  21 router passes on the trial `top_route_20`, and its second round,
  when it acts, routes over the whole die again (it found nothing to
  repair in release 1.2).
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

The figures come from the release run of 1.2 at c27782b (`slice_route_25`
and `top_route_24`, `runs/release_1_2.rst`), unless a row names another
run. The release 1.0 and 1.1 power figures come from `slice_route_10`,
`top_route_12`, `slice_route_14` and `top_route_15`, and the row channels
from `top_route_11`, whose floorplan the top still uses. `runs/runs.csv`
names the commit of every run.
