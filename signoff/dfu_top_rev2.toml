include = "signoff/dfu_top.limits.toml"
name = "dfu_top-rev2"
design = "build/eco/rev2/design.json"

# Where the partitions' views are read from (-D views=FOLDER for another build)
[vars]
views = "build"

[[mode]]
name = "func"
sdc = ["constraints/dfu_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dfu_top/scan.sdc"]

# Hardened partitions, unchanged by revision 2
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
