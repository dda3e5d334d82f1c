{
  "top": "dfu_bank",
  "files": [
    "rtl/common/dfu_pkg.sv",
    "rtl/common/dfu_sram_sp.sv",
    "rtl/common/dfu_clock_gate.sv",
    "rtl/bank/dfu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dfu_bank/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
