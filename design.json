{
  "top": "dfu_top",
  "files": [
    "rtl/common/dfu_pkg.sv",
    "rtl/common/dfu_sram_sp.sv",
    "rtl/common/dfu_rf_2p.sv",
    "rtl/common/dfu_clock_gate.sv",
    "rtl/common/dfu_sync.sv",
    "rtl/bank/dfu_bank.sv",
    "rtl/fe/dfu_fe.sv",
    "rtl/top/dfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
