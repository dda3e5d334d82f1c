{
  "top": "dfu_fe",
  "files": [
    "rtl/common/dfu_pkg.sv",
    "rtl/common/dfu_sram_sp.sv",
    "rtl/common/dfu_rf_2p.sv",
    "rtl/common/dfu_clock_gate.sv",
    "rtl/fe/dfu_fe_query.sv",
    "rtl/fe/dfu_fe_descriptor.sv",
    "rtl/fe/dfu_fe_address.sv",
    "rtl/fe/dfu_fe_elastic.sv",
    "rtl/fe/dfu_fe_tracker.sv",
    "rtl/fe/dfu_fe_scheduler.sv",
    "rtl/fe/dfu_fe_fetch.sv",
    "rtl/fe/dfu_fe_reorder.sv",
    "rtl/fe/dfu_fe_result.sv",
    "rtl/fe/dfu_fe_control.sv",
    "rtl/fe/dfu_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dfu_fe/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
