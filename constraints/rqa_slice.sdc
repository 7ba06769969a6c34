if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift flow}} {
  error "set sdc_mode to func, shift or flow before reading the slice constraints"
}

# CLOCK
set period [dict get {func 1176.5 shift 10000.0 flow 1176.5} $::sdc_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {$::sdc_mode eq "func"} {
  # Scan shift and the clock gates' test enable are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$::sdc_mode eq "shift"} {
  # Shift mode holds scan enable and the clock gates' test enable high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry 10% in place of 5%.
foreach master {fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The chain outputs drive a neighbour slice or the merge across the channel. On the routed top of top_route_8 one such
# link carried 28.4 fF, where a BUFx2 sized for 5 fF took 117 ps and put the data 19 ps past the receiver's 360 ps.
set_load 30 [get_ports {cand_out_* cand_in_ready}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The hold budgets (-40 ps in, -20 ps out) cover about 40 ps of tree OCV on the least
# shared chain link and the tap spread between neighbouring slices.

# SPINE INTERFACE
# The spine registers sit about 70 um from the pins, and the slice registers these ports at
# once, so the wire outside takes the larger share.
set spine_inputs [get_ports {upd_req0_* upd_req1_* upd_grant_* cfg_req_* rst_n slice_id*}]
set spine_outputs [get_ports {upd_credit* cfg_rsp_* init_done}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min -40 $spine_inputs
set_output_delay {*}$outside -max 700 $spine_outputs
set_output_delay {*}$outside -min -20 $spine_outputs

# CHAIN LINKS
# A link cycle is shared as 260 ps from the sender's clock to its pin, 100 ps of link and
# the rest for the receiver's chain-stage compare.
set chain_inputs [get_ports {cand_in_valid cand_in_data* cand_in_hint_* cand_out_ready}]
set chain_outputs [get_ports {cand_out_valid cand_out_data* cand_out_hint_* cand_in_ready}]
set_input_delay {*}$outside -max 360 $chain_inputs
set_input_delay {*}$outside -min -40 $chain_inputs
set_output_delay {*}$outside -max 880 $chain_outputs
set_output_delay {*}$outside -min -20 $chain_outputs

# SCAN AND TEST
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget [expr {$::sdc_mode eq "shift" ? 5000 : 700}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min -40 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min -20 $scan_outputs

# The flow leaves scan_en and test_mode free, so that shift paths get hold repair. They switch
# only in test, so there they take the whole cycle in place of the spine budget.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [dict get {func 700 shift 5000 flow 0} $::sdc_mode] $test_controls
set_input_delay {*}$outside -min -40 $test_controls
