include = "signoff/rqa_slice.limits.toml"
design = "designs/rqa_slice.json"

# Power of release 1.1: at most 70% of release 1.0 at TT on the workload
[[goal]]
figure = "power_mw"
max = 25.7

# Cell area with hold repaired by class of path (3,470.5 um2) and the update unit's grant folds, which added 112.9 um2
[[goal]]
figure = "cell_area_um2"
max = 3600.0

[files]
synth = "build/rqa_slice/1_synth.v"
odb = "build/rqa_slice/6_final.odb"
gds = "build/rqa_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/rqa_slice.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rqa_slice.sdc"]
vars = { sdc_mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains by placement"

[[timing.port]]
name = "*"
input_ns = [-0.040, 0.360]
output_ns = [-0.020, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "upd_*"
input_ns = [-0.040, 0.700]

[[timing.port]]
name = "cfg_req_*"
input_ns = [-0.040, 0.700]

[[timing.port]]
name = "rst_n"
input_ns = [-0.040, 0.700]

[[timing.port]]
name = "slice_id"
input_ns = [-0.040, 0.700]

[[timing.port]]
name = "cand_out_*"
output_ns = [-0.020, 0.880]
load_ff = 30

[[timing.port]]
name = "cand_in_ready"
output_ns = [-0.020, 0.880]
load_ff = 30

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [-0.040, 5.000]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [-0.020, 5.000]
