# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROLS
# Shift holds scan enable and test mode high, so the chains and the open clock gates are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rqa_top_common.sdc

# SCAN PORTS
set_input_delay {*}$main_outside -max 5000 $main_scan_inputs
set_input_delay {*}$main_outside -min 0 $main_scan_inputs
set_output_delay {*}$main_outside -max 5000 $main_scan_outputs
set_output_delay {*}$main_outside -min 0 $main_scan_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 5000 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# FUNCTIONAL PORTS
# They carry nothing while the chains shift, but they still reach the slices' timing views. Half of the shift period keeps every such path bounded.
set functional_inputs [get_ports {burst_valid burst_data[*] burst_flow[*] burst_sop burst_eop burst_empty[*] grant_valid grant_flow[*] grant_bytes[*] req_ready}]
set functional_outputs [get_ports {burst_ready grant_ready req_valid req_data[*]}]
set_input_delay {*}$main_outside -max 5000 $functional_inputs
set_input_delay {*}$main_outside -min 0 $functional_inputs
set_output_delay {*}$main_outside -max 5000 $functional_outputs
set_output_delay {*}$main_outside -min 0 $functional_outputs
