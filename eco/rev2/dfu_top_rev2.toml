include = "signoff/dfu_top.limits.toml"
name = "dfu_top-rev2"
design = "build/eco/rev2/design.json"

# Where the partitions' views are read from (-D views=FOLDER for another build)
[vars]
views = "build"

# Revision 2, made on the spares of the released top. Equivalence compares
# the changed layout with the patched RTL as synthesized.
[files]
synth = "build/eco/rev2/synth/synth.v"
def = "build/dfu_top_rev2/final.def"
gds = "build/dfu_top_rev2/final.gds"

# Against the released top: the same cells in the same places, pins,
# outline and clock tree, and no wire or via above M7. The new wires run on
# M2 to M4 and reach the spares' pins through V1, which the check counts
# on M1, and four nets that gained a pin lose their old wires on M5 to M7.
[frozen]
start = "build/dfu_top/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  "spare_g11_flop_1", "spare_g12_flop_1", "spare_g12_flop_2",
  "u_fill_buffer.fill_error_flag$_DFFE_PP_",
  "u_apb_regs.u_fill_error_sync.stage1_q$_DFF_P_",
  "u_apb_regs.u_fill_error_sync.stage2_q$_DFF_P_",
]
reason = "the three spare flops that revision 2 uses take its registers' names and hang on clock leaves; no other cell changes"

[[mode]]
name = "func"
sdc = ["constraints/dfu_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dfu_top/scan.sdc"]

# Hardened partitions
[[macro]]
name = "dfu_fe"
lef = "$views/dfu_fe/dfu_fe.lef"
gds = "$views/dfu_fe/final.gds"
lib = { slow = "$views/dfu_fe/dfu_fe_ss.lib", typical = "$views/dfu_fe/dfu_fe_tt.lib", fast = "$views/dfu_fe/dfu_fe_ff.lib" }

[[macro]]
name = "dfu_bank"
lef = "$views/dfu_bank/dfu_bank.lef"
gds = "$views/dfu_bank/final.gds"
lib = { slow = "$views/dfu_bank/dfu_bank_ss.lib", typical = "$views/dfu_bank/dfu_bank_tt.lib", fast = "$views/dfu_bank/dfu_bank_ff.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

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

# Clock-domain crossings
# The scan mode only shifts, and the crossing search leaves it out, so the
# reset entry names the functional mode alone and the scan mode needs none.
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks, each entering a two-flop dfu_sync"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_cfg_core.u_load_ask.req_out",
  "u_apb_regs.u_load_answer.ack_out",
  "u_apb_regs.u_commit_ask.req_out",
  "u_cfg_core.u_commit_answer.ack_out",
  "u_apb_regs.u_counter_ask.req_out",
  "u_counters.u_snapshot_answer.ack_out",
]
reason = "request and acknowledge levels of the four-phase handshakes, each through dfu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.heap_snapshot", "u_counters.snapshot"]
reason = "held stable by the sender while its request is high, and loaded only on the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["query_ready", "u_reset_ctrl.link_up"]
reason = "status levels READY and LINK_UP, read over APB through dfu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_buffer.fill_error_flag"]
reason = "revision 2's sticky FILL_ERROR level, set on clk and cleared only by the core reset, read over APB through its own dfu_sync"

# The ready register has its own early branch for the port's pin budget
[[timing.offset]]
name = ["query_ready$_DFF_P_"]
reason = "clocked from its own early branch, so that query_ready meets its budget from the clock pin"

# Ports that the specification's limits leave open
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "preset_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Functional ports keep their budgets in shift
[[timing.port]]
name = "query_*"
modes = ["scan"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["scan"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["scan"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
