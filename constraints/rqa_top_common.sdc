# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take twice the usual derate wherever they are read flat.
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    set typical_only [get_lib_cells -quiet */$macro]
    if {[llength $typical_only]} {
        set_timing_derate -cell_delay -early 0.90 $typical_only
        set_timing_derate -cell_delay -late 1.10 $typical_only
    }
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_input [get_ports {scan_in[8]}]
set apb_scan_output [get_ports {scan_out[8]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# rst_n asserts asynchronously and is released through u_reset_sync on clk and u_main_reset_pclk_sync on pclk,
# so only its delay to the synchronizers' clear and data pins is bounded, and hold is not checked.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is released through u_apb_reset_sync on pclk. It takes the same bound for the same reason.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Every crossing from pclk to clk is in the APB bridge. The request level, address and write data pass the two-stage
# u_sync_access, and address and data settle a pclk cycle before the request rises. One clk period bounds each bit,
# so the word is whole when the synchronized request is seen. The clocks have no fixed phase, so hold is not checked.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge level, read data and error cross back through u_sync_response, with the data loaded at least one
# clk cycle before the acknowledge rises. They take the same bound and no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
