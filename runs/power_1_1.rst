Power by kind and unit
======================

These tables split sign-off's TT power of release 1.0 by kind of cell and
by unit, so that the changes of 1.1 can be set against it column by column.
The figures come from the sign-off of ``slice_route_10`` and
``top_route_12``, the release 1.0 flow, on the bench's workload test at TT
in mode func (8162 cycles at 1.176 ns). We read sign-off's own files:
the per-instance table ``power/instances.tsv``, the activity that it
applied (``activity/activity.tcl``, which annotated every one of the
slice's 99,483 pins), the final netlists, and the TT Liberty files that it
read. With ``build/`` holding the release 1.0 build, the tables were made
by::

   python3 scripts/power_table.py build/signoff/rqa_slice/power/instances.tsv \
       build/signoff/rqa_slice/activity/activity.tcl build/rqa_slice/6_final.v \
       build/signoff/rqa_slice/report.json $FLOW_HOME/platforms/asap7/lib/NLDM \
       build/signoff/rqa_slice/power/macro0.lib build/signoff/rqa_slice/power/macro1.lib \
       --limits signoff/rqa_slice.limits.toml
   python3 scripts/power_table.py build/signoff/rqa_top/power/instances.tsv \
       build/signoff/rqa_top/activity/activity.tcl build/rqa_top/6_final.v \
       build/signoff/rqa_top/report.json $FLOW_HOME/platforms/asap7/lib/NLDM \
       build/signoff/rqa_top/power/macro0.lib build/signoff/rqa_top/power/macro1.lib \
       build/signoff/rqa_top/power/macro2.lib --limits signoff/rqa_top.limits.toml \
       --block rqa_slice=build/signoff/rqa_slice/report.json

Each run takes about 20 s and ends::

   power table: PASS 36.806 mW against sign-off's 36.806 mW (+0.0000%)
   power table: PASS 308.973 mW against sign-off's 308.973 mW (+0.0000%)

The script stops with ``power table: FAIL`` on a missing file or column, a
line it cannot parse, or kinds that miss ``power_mw`` by more than 0.5%.
``tests/cases/power_table_missing_column.tsv`` is a slice table without
``leakage_w`` and gives ``power table: FAIL
tests/cases/power_table_missing_column.tsv: no column leakage_w``.

How the power is split
----------------------

- Each cell's internal and switching power goes to its kind, and its
  leakage to its threshold voltage by the cell's suffix. Macros keep their
  own leakage row.
- Registers are the cells that Liberty gives a flip-flop or latch. The
  clock tree is every buffer, inverter and clock gate met on the way back
  from a clock pin, with the dummy loads on those nets. At the top,
  ``htree_*`` cells form the H-tree and the rest the local trees. Hold
  buffers are ``hold*``, and repair buffers ``place*``, ``wire*``,
  ``input*``, ``output*``, ``load_slew*`` and ``fanout*``. Every other cell
  is data logic.
- The macro views give one energy per clock transition (1.345 pJ at each
  of ``rclk``, ``wclk`` and ``clk``), so the macro clock-pin row is that
  energy times the pin's toggle rate, and the macro's other internal and
  switching power forms the row below it.
- The register clock-pin row is an estimate. For each flop we take the
  CLK pin's internal-power tables of its TT Liberty cell at a clock slew of
  12 ps, weigh each ``when`` state by the duties of D, SE, SI and QN from
  the activity file, as OpenSTA does, and multiply by the CLK pin's toggle
  rate. The rest of the flop's internal power and the switching power of
  its output net form the data row. As a check, the 738 slice flops whose
  activity toggles only their clock cost 1.043 uW each in sign-off's table
  and 1.045 uW in the estimate. At the top, 387 such flops give 1.058 and
  1.056 uW.
- Macro constants are ``power.macro_mw`` of the limits file (1.2 mW per
  fakeregfile_128x64, 0.6 mW per fakeram7_256x32), and each slice at the
  top counts with the 36.806 mW of the slice's own sign-off.

Every macro figure rests on the macros' abstract views and on that
constant, so it is an estimate. Sign-off's activity comes from a run
without cell delays, so glitch power is left out of every row.

By kind
-------

Slice:

===================================  ======  =========
kind                                    1.0        1.1
===================================  ======  =========
macro clock pins                     22.873      5.944
macro other pins                      0.030      0.030
macro leakage                         0.773      0.773
macro constant (fakeram7_256x32)      1.200      1.200
macro constant (fakeregfile_128x64)   4.800      4.800
register clock pins (estimate)        2.136      2.152
register data (rest)                  0.275      0.278
clock buffers and clock gates         2.552      2.512
data logic                            1.027      1.027
hold buffers                          0.076      0.096
repair buffers                        1.046      1.058
fillers and taps                      0.000      0.000
leakage RVT                           0.003      0.003
leakage LVT                           0.005      0.005
leakage SLVT                          0.010      0.014
total                                36.806     19.892
sign-off power_mw                    36.806     19.892
difference                           +0.000     +0.000
===================================  ======  =========

The column 1.1 comes from the sign-off power check of ``slice_route_11``,
the first layout with gated macro clocks, by the same command.

Top:

==============================  =======  =======
kind                                1.0      1.1
==============================  =======  =======
rqa_slice blocks                294.450  159.199
register clock pins (estimate)    2.956    2.955
register data (rest)              1.262    1.258
clock tree: H-tree                0.290    0.309
clock tree: local trees           4.272    4.260
data logic                        3.369    3.392
hold buffers                      0.272    0.215
repair buffers                    2.060    1.976
fillers and taps                  0.000    0.000
leakage RVT                       0.002    0.002
leakage LVT                       0.013    0.013
leakage SLVT                      0.028    0.028
total                           308.973  173.606
sign-off power_mw               308.973  173.606
difference                       +0.000   +0.000
==============================  =======  =======

The top's column 1.1 comes from the top sign-off of the release run of
1.1 (``top_route_15``, ``runs/release_1_1.rst``), by the same command on
that run's build folder, which ends ``power table: PASS 173.606 mW against
sign-off's 173.606 mW (+0.0000%)``. Each of its eight slices counts with
the 19.90 mW of the release run's slice sign-off; the top's own cells take
14.41 mW, against 14.52 mW in release 1.0.

In the slice, the six macros take 29.68 mW of the 36.81 mW, and 22.87 mW
of that is their clock pins, charged in every cycle. The clock, counted as
register clock pins and tree together, takes 4.69 mW, and the data logic
only 1.03 mW. Repair buffers take as much as the logic: 0.93 mW of the
1.05 mW is the 1,818 ``place*`` buffers. Standard-cell leakage is 0.02 mW.

The top's own cells take 14.52 mW. The clock takes 7.52 mW of it (H-tree
0.29 mW, local trees 4.27 mW, register clock pins 2.96 mW), and 1.52 mW of
the 2.06 mW of repair buffers is the 1,448 ``wire*`` buffers.

By unit
-------

Each register and macro belongs to the unit at the front of its name
(``g_bank[2]``, ``u_list``), and registers without one to the level
itself (``rqa_slice (own)``). We trace every other cell forward through
combinational cells to the registers, macro pins, clock-gate enables and
output ports that it reaches, and give it to the unit that holds more than
half of them. Clock-tree cells go to ``clock tree``. A cell that reaches no
unit's majority is ``shared``: 731 cells and 0.118 mW in the slice, 1,690
cells and 1.283 mW at the top. At the top, the cells that drive slice pins
form ``rqa_slice pins``. A unit's figure is the whole power of its cells,
leakage included, with its macros' constants.

Slice:

================  ======  =====
unit               cells    1.0
================  ======  =====
u_cfg                518  6.098
g_bank[3]            802  6.047
g_bank[0]            769  6.044
g_bank[2]            747  6.032
g_bank[1]            721  6.030
clock tree           770  2.554
u_list              8140  1.655
u_flags             8175  0.929
u_input             2551  0.769
u_chain             2231  0.354
shared               731  0.118
outputs              244  0.062
u_sweep              270  0.057
u_issue               38  0.044
u_init                34  0.010
rqa_slice (own)       16  0.004
fillers and taps  127913  0.000
================  ======  =====

Top:

=================  ======  =======
unit                cells      1.0
=================  ======  =======
rqa_slice blocks        8  294.450
clock tree            792    4.565
u_extractor         11545    4.472
shared               1690    1.283
g_spine[0]           1041    0.991
g_spine[1]            987    0.896
rqa_slice pins        731    0.751
u_merge              2116    0.625
u_hub                1148    0.364
u_status_counters     895    0.274
u_apb_target          782    0.169
outputs               253    0.094
u_apb_slave           480    0.019
rqa_top (own)          27    0.016
u_reset_sync            7    0.002
u_apb_reset_sync        7    0.000
fillers and taps   784093    0.000
=================  ======  =======

Each ``g_bank[N]`` unit and ``u_cfg`` is almost all macro: their own cells
take 0.12 to 0.14 mW per bank and 0.06 mW in ``u_cfg``. Of the slice's logic,
``u_list`` takes the most (1.66 mW) and ``u_flags`` next (0.93 mW), with
8,140 and 8,175 cells.

Flow-flag clock gates
---------------------

The 16 gates ``u_flags.g_group[N].u_group_gate.u_cell`` each feed 64
flops (``reported_q`` and ``clipped_q``) through ``group_clk`` and its
buffers. The activity file gives each gated net, and every clock pin
under it, 1.54 to 1.58% of the main clock's toggles::

   set "::so::activity(clk)" {1.70063e+09 0.499985}
   set "::so::activity(u_flags.g_group\[0\].u_group_gate.u_cell.GCLK)" {2.62549e+07 0.00771893}
   set "::so::activity(u_flags.g_group\[0\].clipped_q\[0\]\$_SDFF_PN0_.CLK)" {2.62549e+07 0.00771893}

=======================================  =====  ==============  ==================  ===============  ============  ====================
gate                                     flops  gated net rate  gate and branch uW  flop clock rate  clock pin uW  sign-off internal uW
=======================================  =====  ==============  ==================  ===============  ============  ====================
u_cfg.u_request_gate.u_cell                 36          1.0000               41.82           1.0000         0.972                 0.971
u_cfg.u_response_gate.u_cell                26          0.0000                0.31           0.0000         0.000                 0.000
u_flags.g_group[0].u_group_gate.u_cell      64          0.0154                1.49           0.0154         0.016                 0.016
u_flags.g_group[1].u_group_gate.u_cell      64          0.0156                1.52           0.0156         0.016                 0.016
u_flags.g_group[2].u_group_gate.u_cell      64          0.0158                1.51           0.0158         0.016                 0.016
u_flags.g_group[3].u_group_gate.u_cell      64          0.0156                1.53           0.0156         0.016                 0.016
u_flags.g_group[4].u_group_gate.u_cell      64          0.0158                1.53           0.0158         0.016                 0.016
u_flags.g_group[5].u_group_gate.u_cell      64          0.0158                1.56           0.0158         0.016                 0.016
u_flags.g_group[6].u_group_gate.u_cell      64          0.0156                1.66           0.0156         0.016                 0.016
u_flags.g_group[7].u_group_gate.u_cell      64          0.0158                1.56           0.0158         0.016                 0.016
u_flags.g_group[8].u_group_gate.u_cell      64          0.0156                1.56           0.0156         0.016                 0.016
u_flags.g_group[9].u_group_gate.u_cell      64          0.0157                1.52           0.0157         0.016                 0.016
u_flags.g_group[10].u_group_gate.u_cell     64          0.0158                1.53           0.0158         0.016                 0.016
u_flags.g_group[11].u_group_gate.u_cell     64          0.0158                1.58           0.0158         0.016                 0.016
u_flags.g_group[12].u_group_gate.u_cell     64          0.0158                1.54           0.0158         0.016                 0.016
u_flags.g_group[13].u_group_gate.u_cell     64          0.0156                1.54           0.0156         0.016                 0.016
u_flags.g_group[14].u_group_gate.u_cell     64          0.0156                1.52           0.0156         0.016                 0.016
u_flags.g_group[15].u_group_gate.u_cell     64          0.0158                1.54           0.0158         0.016                 0.016
ungated SDFHx1_ASAP7_75t_R                2029          1.0000                               1.0000         1.009                 1.074
=======================================  =====  ==============  ==================  ===============  ============  ====================

In the table, the rates are toggle rates against the main clock, "gate and
branch" is the clock gate with every tree cell below it, and the two last
columns are per flop. Sign-off charges a flop under a flow-flag gate
0.016 uW, against 1.074 uW for an ungated SDFHx1_ASAP7_75t_R, so its power
counts the gated clock. Each gate with its branch costs 1.49 to 1.66 uW.
Ungated, the 1,024 flops would cost about 1.75 mW on their clock pins and
leaf buffers (1.009 and 0.704 uW per flop, see below), so the 16 gates save
about 1.7 mW per slice.

The configuration port's request gate runs at the full rate in this
workload: its enable is the absence of a pending access, so its 36 capture
registers load in every cycle without an APB access and cost 0.97 uW each,
with 41.8 uW for the gate and its branch. The response gate stays closed.

We read why from the RTL (``rqa_cfg_port``). The gate's enable is
``!pending``, where ``pending`` is ``request_valid_q || pending_q``, both
registers. The capture registers ``write_q``, ``flow_q`` and ``wdata_q``
sample the request bus in every cycle with no access pending, and the gate
closes from the cycle after a request until the access reaches its macro,
so that the request is held while it waits behind an operation. The
workload's only APB traffic in its window is eight reads of the top's
status counters, which never reach a slice's configuration port, so
``pending`` stays low and the gate never closes. The enable is right for
what the gate is for, which is holding a request. An enable that loads
only with ``cfg_req_valid`` would close the gate almost always, but it
would put an input port on the gate's enable, ahead of the rising edge at
the gate, and leave ``flow_q`` unknown until the first request. The saving
would be the gate, its branch and the 36 clock pins, about 77 uW a slice
and 0.6 mW for eight slices (0.35% of the top's 173.61 mW). The RTL stays
as it is.

Register groups
---------------

For each group of flops on the ungated main clock that share a base name,
the table gives the power of their clock pins, the same with their share of
the leaf clock buffers (0.704 uW per clock pin, the power of the ungated
leaf buffers over the 2,096 pins that they drive), and the toggle rate of
the group's busiest output bit per cycle. A group loads in at least that
share of cycles, so the rate is a lower bound on its load rate. The
break-even rate is the load rate below which one ICGx1_ASAP7_75t_R with the
group behind it costs less than the group now. The last column is that
gated cost at the busiest bit's rate, with the gate's clock pin from its
Liberty tables (0.29 to 0.37 uW) and the pins and branch scaled by the
rate. Flops under the flow-flag and configuration gates are left out.

============================  =====  ==========  ===============  ===========  ==========  ================
group                         flops  clock pins  pins and branch  busiest bit  break-even  gated at busiest
============================  =====  ==========  ===============  ===========  ==========  ================
u_list.entry_q                  988       997.9           1693.6        0.043       1.000              73.6
u_input.entry_q                 256       266.5            446.8        0.055       0.999              24.7
u_chain.slot_q                  116       114.2            195.9        0.132       0.998              26.1
u_chain.out_q                    58        63.6            104.4        0.168       0.997              17.9
u_sweep.queue_q                  36        37.6             62.9        0.000       0.994               0.3
g_bank[1].u_bank.result_q        32        32.6             55.1        0.067       0.994               4.0
g_bank[3].u_bank.result_q        32        32.6             55.1        0.069       0.994               4.1
g_bank[2].u_bank.result_q        32        32.6             55.1        0.067       0.994               4.0
g_bank[0].u_bank.result_q        32        32.6             55.1        0.070       0.994               4.2
g_bank[0].u_bank.operand_q       23        23.6             39.8        0.062       0.991               2.8
g_bank[2].u_bank.operand_q       23        23.6             39.8        0.061       0.991               2.7
g_bank[1].u_bank.operand_q       23        23.6             39.8        0.062       0.991               2.8
g_bank[3].u_bank.operand_q       23        23.6             39.8        0.062       0.991               2.8
u_list.list_insert_limit_q       22        23.0             38.4        0.000       0.991               0.3
u_input.grant_bytes_q            22        21.3             36.8        0.255       0.990               9.8
u_input.lane1_bytes_q            22        21.3             36.8        0.205       0.990               7.9
u_input.lane0_bytes_q            22        21.2             36.7        0.206       0.990               7.9
u_list.time_q                    14        13.4             23.2        0.499       0.985              12.0
u_list.grant_hit_q               13        13.6             22.7        0.000       0.984               0.3
u_list.insert_hit_q              13        13.6             22.7        0.001       0.984               0.3
u_list.valid_q                   13        12.5             21.7        0.014       0.984               0.6
u_list.at_least_q                13        12.5             21.7        0.059       0.984               1.6
u_list.list_grant_flow_q          9         8.8             15.1        0.349       0.977               5.6
u_input.lane0_flow_q              9         8.5             14.9        0.221       0.976               3.6
u_input.lane1_flow_q              9         8.5             14.9        0.215       0.976               3.5
u_flags.set_flow_q                9         8.5             14.9        0.043       0.976               0.9
u_flags.clear_request_flow_q      9         8.5             14.9        0.428       0.976               6.7
u_flags.clear_grant_flow_q        9         8.5             14.9        0.349       0.976               5.5
u_sweep.pointer_q                 9         8.5             14.9        0.419       0.976               6.6
u_list.list_insert_flow_q         9         8.5             14.9        0.428       0.976               6.7
u_input.grant_flow_q              9         8.5             14.9        0.349       0.976               5.5
u_issue.modify_grant_flow_q       9         8.5             14.9        0.349       0.976               5.5
u_init.count_q                    8         8.3             13.9        0.016       0.975               0.5
u_issue.modify_insert_flow_q      8         7.6             13.2        0.428       0.973               6.0
78 groups of under 8            126       126.9            215.7
============================  =====  ==========  ===============  ===========  ==========  ================

The 2,060 ungated flops cost 2.09 mW on their clock pins and 3.54 mW with
the leaf buffers. A gate costs about a third of one flop's clock pin, so
it pays for any group of eight or more that loads in under about 97% of
cycles. ``u_list.entry_q`` alone costs 1.69 mW with its branch, and its
busiest bit changes in 4.3% of cycles. ``u_input.entry_q``,
``u_chain.slot_q`` and ``u_chain.out_q`` follow with 0.45, 0.20 and
0.10 mW.

At the top, the 2,937 ungated flops cost 2.94 mW on their clock pins and
5.85 mW with the leaf buffers (0.992 uW per pin). The largest groups are
``u_extractor.entry_data_q`` (384 flops, 0.76 mW with branch, busiest bit
0.074), ``u_merge.slot_data_q`` (232 flops, 0.46 mW, 0.075) and
``u_extractor.window_skip_q`` (208 flops, 0.41 mW, 0.224). The script
prints the top's table too.

What is estimated and what was not done
---------------------------------------

- The load rates are lower bounds. The enables of the ``$_DFFE_PP_``
  groups could not be found in the netlist. Synthesis folded each enable's
  multiplexer into AOI and OA gates, and within three cells of the D pins
  no net is common to every flop of ``u_input.entry_q`` (the most common
  one reaches 118 of 256).
- ``u_list.entry_q`` is one packed vector, so the netlist does not tell
  its entries apart, and a gate per entry was not evaluated.
- The leaf-buffer share assumes that a gated branch costs what the ungated
  leaves cost now, and the gate's own output net is taken as part of it.
- The register clock-pin split rests on one clock slew. It was checked
  only against flops that toggle nothing but their clock, since sign-off's
  table gives power per instance and not per pin.

What release 1.1 changes
------------------------

The macro clock pins were the one large cost with a clear cause: 22.87 mW
of the slice's 36.81 mW, charged in every cycle whether a macro was read or
not. Release 1.1 gates each of the ten pins (``doc/spec.rst``, Macro clock
gates). On the workload the bank read gates open in 0.29 of the cycles, the
bank write gates in 0.07 (initialization included) and the configuration
gates in 0.57 to 0.59, the transition rates of their pins against the
clock's in sign-off's activity of ``slice_route_11``::

   set "::so::activity(g_bank\[0\].u_bank.u_ram.u_macro.rclk)" {4.85403e+08 0.142708}
   set "::so::activity(g_bank\[0\].u_bank.u_ram.u_macro.wclk)" {1.18772e+08 0.034919}
   set "::so::activity(u_cfg.g_macro\[0\].u_ram.u_macro.clk)" {1.00988e+09 0.296903}

against 1.70063e+09 for ``clk``. The macros' clock pins fell from 22.87 to
5.94 mW and the slice from 36.81 to 19.89 mW (54%), while every other row
moved by less than 0.05 mW. Sign-off's power check, run alone with
``--record`` on ``slice_route_11`` and on release 1.0's top around eight
such slices, gave 19.89 and 173.66 mW, 54% and 56% of release 1.0's, against
goals of 25.7 and 216 mW. The flow's power report on the placed slice with
the tree (``make slice-power STAGE=4_cts``) read 19.91 mW for that slice and
36.84 mW for release 1.0's, within 0.1% of sign-off on the same databases.

Left for a later release:

- Register clock gates. ``u_list.entry_q`` (1.69 mW with its leaf buffers)
  has no load enable: every entry is written in every cycle from the list's
  next-state logic, so a gate would need a new enable for each entry rather
  than replace a hold multiplexer. The input buffer (0.45 mW) and the chain
  buffers (0.30 mW) load on the issue and chain decisions, which arrive late
  in the cycle, and a gate would need an enable built from registered terms
  as the macros' are. Together they could save at most about 2.4 mW a
  slice. The goals are met without them, so none was changed.
- Threshold voltage at the top. A trial that mapped the top's synthesis to
  RVT and LVT only and freed SLVT for setup repair alone, run through global
  route on release 1.0's slice views, cut the top's SLVT share from 12.55%
  to 0.05% and its leakage at TT from 37.35 to 14.11 uW, with setup at SS
  +30.3 ps and hold at FF +8.1 ps after repair at global route. Global
  route then needed 49 of its 50 congestion iterations, against 4, with the
  same congestion at the north edge around the ``pclk`` root, so the change
  was not taken into the release. The saving is 23 uW of about 174 mW.
- The top's own power (14.52 mW) is 8% of the new total. Its clock takes
  7.52 mW (H-tree 0.29, local trees 4.27, register clock pins 2.96) and the
  extractor 4.47 mW. Nothing there was changed.

The trial also showed that the slice flow's ``unset_dont_use`` of the
SLVT cells freed the SLVT copies of the barred cells, and release 1.0's
slice holds one ``NAND2x1p5_ASAP7_75t_SL``. Each such step now bars the
barred cells again.
