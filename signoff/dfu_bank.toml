include = "signoff/dfu_bank.limits.toml"
design = "designs/dfu_bank.json"

[files]
synth = "build/dfu_bank/synth.v"
def = "build/dfu_bank/final.def"
gds = "build/dfu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfu_bank/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dfu_bank/scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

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
name = "req_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fill_data"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.6]
load_ff = 25.0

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
