# CLOCKS
create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROLS
# Scan shift and test mode are held off, so the scan flops are timed on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rqa_top_common.sdc

# BURST RECEIVER
set burst_inputs [get_ports {burst_valid burst_data[*] burst_flow[*] burst_sop burst_eop burst_empty[*]}]
set_input_delay {*}$main_outside -max 530 $burst_inputs
set_input_delay {*}$main_outside -min 0 $burst_inputs
set_output_delay {*}$main_outside -max 470 [get_ports burst_ready]
set_output_delay {*}$main_outside -min 0 [get_ports burst_ready]

# SCHEDULER GRANTS
set grant_inputs [get_ports {grant_valid grant_flow[*] grant_bytes[*]}]
set_input_delay {*}$main_outside -max 590 $grant_inputs
set_input_delay {*}$main_outside -min 0 $grant_inputs
set_output_delay {*}$main_outside -max 470 [get_ports grant_ready]
set_output_delay {*}$main_outside -min 0 [get_ports grant_ready]

# SCHEDULER REQUESTS
set_input_delay {*}$main_outside -max 530 [get_ports req_ready]
set_input_delay {*}$main_outside -min 0 [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data[*]}]
set_output_delay {*}$main_outside -max 470 $request_outputs
set_output_delay {*}$main_outside -min 0 $request_outputs

# SCAN PORTS
set_input_delay {*}$main_outside -max 588 $main_scan_inputs
set_input_delay {*}$main_outside -min 0 $main_scan_inputs
set_output_delay {*}$main_outside -max 588 $main_scan_outputs
set_output_delay {*}$main_outside -min 0 $main_scan_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 5000 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output
# The chains carry no data while scan_en is held at 0, but the slices' timing views cannot see that case and
# time their scan_in pins as data. The chains are timed in shift mode.
set_false_path -from [concat $main_scan_inputs $apb_scan_input]
