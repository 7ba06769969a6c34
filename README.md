# Pontedera-RQA

Pontedera-RQA is the upstream request extractor and piggyback aggregator of
one port group of a CMTS MAC chip. It reads reassembled upstream bursts as a
128-bit stream, pulls piggyback and queue-depth requests out of their segment
and MAC headers, keeps the demand of 4,096 service flows, applies the
scheduler's grants to it, and hands the scheduler one ordered 48-bit request
per cycle. It is built in ASAP7 at 850 MHz as a top level, `rqa_top`, around
eight copies of one hardened slice, `rqa_slice`, with 32 demand banks
(`fakeregfile_128x64`) and 16 configuration macros (`fakeram7_256x32`).

<img src="runs/images/slice_route_12.png" width="160" alt="routed slice">
<img src="runs/images/top_route_15.png" width="110" alt="routed top">

The routed slice of `slice_route_12` (the slice of release 1.1 has the same
database), with the banks on the west edge, the two configuration macros
in the second column and the pin edge to the east. The routed top of
`top_route_15`, release 1.1's, with eight slices in two columns, the
H-tree and the top's own logic in the spine and the north band.

## Release

Release 1.1 is commit c727ba3. Its `make signoff` run
(`runs/release_1_1.rst`), from a clean clone with an empty `build/`, built
the slice `slice_route_14` and the top `top_route_15` in 4 h 59 min and
gave SIGNOFF PASS at both levels under `--release`, the record and the
power goals included, with every own check passing. Sign-off's power at TT
on the workload is 19.90 mW for the slice (goal 25.7 mW, 36.81 mW in
release 1.0) and 173.61 mW for the top with its eight slices (goal 216 mW,
308.97 mW in release 1.0). The figures in this file come from that run
unless a row names another.

Release 1.1 cut the power with the function and every target of 1.0
unchanged: every macro clock pin of the slice sits behind a clock gate of
its own (`doc/spec.rst`, Macro clock gates), whose enable comes from
registers and covers every operation that can issue in the cycle. The
change was reviewed (DR-24 to DR-33 in `doc/design_review.rst`).
`runs/power_1_1.rst` splits the power of both releases by kind and unit.
Two earlier release runs of 1.1 stay as records: the first, at 20d7a80,
failed the slice's record on wire length and the top's routing check on
one M6 spacing marker beside the H-tree (`runs/slice_route_12.rst`,
`runs/top_route_13.rst`, fixed in `runs/top_eco_2.rst`); the second, at
6143078, signed off the slice and ended before its top was routed
(`runs/slice_route_13.rst`).

Release 1.0 is commit ad34700 (`runs/release_1_0.rst`): `slice_route_9`
and `top_route_11`, SIGNOFF PASS at both levels, built in 2 h 10 min.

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
| request latency | at most 20 cycles | 18 | bench `latency` |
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
- Both levels from RTL to GDS by `make signoff` in one run at one commit:
  synthesis, scan, floorplan, placement, the slice's tree and the top's
  scripted H-tree, routing, an ECO stage on each extracted routed level,
  final databases, GDS, sign-off at both levels, the own checks and the
  hand-off views (`make handoff`).
- Own checks, each seen to fail on its bad input (`runs/own_checks.rst`):
  scan shift through every chain of both levels, four-state reset
  simulation, SLVT and hold-buffer shares, flat timing with clock figures
  across both levels, slice budgets by placement, static IR drop per rail,
  the tap report and the hand-off views. All pass in the release run.
- The classes of earlier runs, each fixed at its cause: hold from the band
  into the spine (-53.5 ps before the ECO on `top_route_6`, -8.8 ps now,
  with the clock wires estimated as they extract and each local tree
  balanced to at least the slices' mean), the scan links across the die
  (stitching by region), DRT-1231 in the ECO's route (sessions of its own),
  clock slew at TT (driver copies on slow leaves), M6 and M7 spacing beside
  the H-tree, IR at the bumps (the grid for sign-off's slice load), flat
  skew at FF (100.2 ps on `top_route_9`) and the chain links' input budget
  (379.1 ps on `top_route_9`, slice outputs timed at the link's load).

Open:

- No sign-off item or own check misses on the release run's databases.
  What remains:
  - Mutant survivors that no sequence at the top's ports can show, each
    with its reason in `doc/verification.rst`: slice 21 and 27 (the sum
    of a same-flow pair with a piggyback in lane 1, which the extractor
    never sends), slice 101, slice 107 and top 27 (a valid hint of
    priority 0, which every receiver takes as no hint, though it breaks
    the interface note's rule for the slice's hint port), slice 102 and
    top 21 (idle reads of a configuration macro whose data nothing uses),
    top 19 and top 101 (the bank clear in the second half of
    initialization). Only a bench at the slice's ports could see the
    first two groups, and sign-off does not count one at a release.
  - The reference model takes a request's priority from the flow's
    current configuration, while the interface note lets a waiting
    request keep the priority it was inserted with. The model is stricter
    than the interface, so a test that changes a priority under a waiting
    request that then leaves could fail on a correct design. No test does
    that now.
  - A rebuild repeats exactly through global placement and by content
    through the slice's clock tree. The placer's mirroring breaks one tie
    differently from session to session, and the detailed router's eight
    threads part within its first pass from equal inputs, so wiring and
    the ECO's cells differ between rebuilds while the final slacks have
    agreed within 0.1 ps (`runs/rebuild_repeat.rst`). The flow has no
    part in it; routing on one thread was not tried.
  - The slice route stage's restart after GRT-0183 has not been exercised,
    since no run after it hit that error.
  - Hold at FF is the tightest figure at both levels (+13.2 ps in the
    slice, +6.9 ps at the top and in flat timing), and the flat skew at FF
    reads 94.5 ps of the 100 ps allowed (78.2 ps in release 1.0), since
    the gated slice's clock insertion is later than the top's own
    registers' (`runs/release_1_1.rst`).
  - `runs/signoff.csv` holds the top's cell area, wire length and setup
    and hold slack of the release run of 1.1, renewed after it by
    sign-off's placement, slack and routing checks with `--record` on that
    run's build folder (`runs/release_1_1.rst`). Its other figures are
    those that release 1.1 was judged against: the slice's power from
    `slice_route_11` and wire length from `slice_route_12`, the top's
    power around eight `slice_route_11` (173.66 mW; the release read
    173.61 mW) and the rest from release 1.0.
  - Release 1.1's power work (`runs/power_1_1.rst`). The macro clock
    gates alone take the slice from 36.81 to 19.90 mW and the top from
    308.97 to 173.61 mW. Left for later, each with its figures in the
    record: clock gates on register groups (the list's entries, 1.69 mW a
    slice with their leaf buffers, have no load enable, and the input and
    chain buffers load on decisions that arrive late in the cycle); the
    top's synthesis without SLVT (a trial took the top's SLVT share from
    12.55% to 0.05% and its leakage from 37 to 14 uW, but global route then
    needed 49 of its 50 congestion passes); the top's own 14.5 mW, of which
    the clock takes 7.5 mW.
  - Hold buffers. Of release 1.0's 2,352 in the slice (2,400 in 1.1), 1,975 come from the single 30 ps
    margin at global route, and 1,846 of those sit on scan inputs that
    read within a few picoseconds of extraction (`runs/slice_hold_buffers.rst`).
    Split margins (15 ps between registers, 30 ps from the ports) gave 509
    in a replay of `slice_route_10`'s route stage, with hold at FF +7.3 ps
    after extraction. They are not in release 1.1, whose record holds
    release 1.0's cell area, which they would move by about 5%.
  - The interface note now asks for `rst_n` low for at least four cycles
    (DR-25). The reset pulse check (`make check-reset-pulse`, run in CI)
    passes with pulses of four down to one cycle after an initialization,
    and shows `grant_ready` rising during the slices' initialization only
    with a pulse that spans no rising edge of `clk`. Traffic
    after scan shift runs on the slice alone (DR-31, own check
    `check-scan-exit`, passed on the final slice built at 20d7a80, whose
    database is the release's, and not a step of `make signoff`), so the
    top's own flops are not run after shift. A stuck-at fault on a clock gate's enable cannot be detected
    with the test enable on `test_mode` (DR-32).
  - Figures on the macros' paths rest on their typical-only views and are
    estimates.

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

The figures without a run name come from the release run of 1.1 at c727ba3
(`slice_route_14`, `top_route_15`, `runs/release_1_1.rst`), and so do the
rows that name those runs. The release 1.0 figures of the power rows come
from `slice_route_10` and `top_route_12` (built at 2d5bc2b, signed off at
987db55), and the row
channels from `top_route_11` (release 1.0, ad34700), whose floorplan the
top still uses. The cell count was run by hand on the release run's placed
databases. `runs/signoff.csv` is described in the open items.
`runs/runs.csv` names the
commit of every other run.
