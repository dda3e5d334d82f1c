include = "signoff/dfu_fe.limits.toml"
design = "designs/dfu_fe.json"

[files]
synth = "build/dfu_fe/synth.v"
def = "build/dfu_fe/final.def"
gds = "build/dfu_fe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfu_fe/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dfu_fe/scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

# Port budgets, derived in the specification's section on latency and port budgets
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "query_ready_next"
output_ns = [0.0, 0.35]
load_ff = 5.0

[[timing.port]]
name = "query_*"
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "result_ready"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "result_*"
output_ns = [0.0, 0.5]
load_ff = 5.0

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fetch_ready"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fetch_*"
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = "filled_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
