# The bumps' feed points for the IR check come from their own file, which scripts/bump_sources.tcl writes.
include = ["signoff/rqa_top.limits.toml", "signoff/rqa_top.bumps.toml"]
design = "design.json"
patience = 4

# Power of release 1.1: at most 70% of release 1.0 at TT on the workload
[[goal]]
figure = "power_mw"
max = 216.0

[vars]
slice_views = "build/rqa_top/slice"
slice_gds = "build/rqa_slice/6_final.gds"

[files]
synth = "build/rqa_top/1_synth.v"
odb = "build/rqa_top/6_final.odb"
gds = "build/rqa_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqa_top_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "rqa_slice"
lef = "$slice_views/rqa_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rqa_slice_SS.lib", typical = "$slice_views/rqa_slice_TT.lib", fast = "$slice_views/rqa_slice_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the main reset asserts asynchronously and is released through u_reset_sync on clk, and through u_main_reset_pclk_sync on pclk for the APB slave"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "the APB reset asserts asynchronously and is released through u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q", "u_apb_slave.write_q", "u_apb_slave.address_q", "u_apb_slave.wdata_q"]
reason = "APB access into clk through the two-stage u_sync_access; the address and write data settle a full pclk cycle before the request level rises, and the access is decoded only after the synchronized request rises. During a main reset the request can rise on the edge that loads the address, but the clk side starts no access until its initialization has ended, at least 256 clk cycles after the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_target.acknowledge_q", "u_apb_target.busy_q", "u_apb_target.error_q", "u_apb_target.rdata_q", "response_rdata"]
reason = "APB response into pclk through the two-stage u_sync_response; synthesis leaves six flops of u_apb_target.rdata_q (bits 22, 23 and 28 to 31) without their register name, so they are known by the net response_rdata that they drive; the read data and error are loaded at least one clk cycle before the acknowledge level rises, have no reset so that a main reset clearing the acknowledge leaves them still, and are taken only after the synchronized acknowledge rises. The slave takes no acknowledge while u_main_reset_pclk_sync holds the main reset, which lasts until the acknowledge from before the reset has drained"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis, and the top's chains are stitched by placement through the slices' chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments on different clock branches, inserted by the flow when it stitches the chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave takes word addresses (bits 1:0 ignored); it captures the access at psel, since its acknowledge crosses two synchronizers and cannot return before the access phase, so penable is not needed; it stores only the configuration word's fields (priority 27:24, burst limit 21:0), which leave write-data bits 23:22 and 31:28 unused"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the top's scan inputs feed the slices' chains straight; with scan_en held at 0 in func mode the chains carry no data, and they are timed in shift mode"
