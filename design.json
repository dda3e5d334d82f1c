{
  "top": "dfu_top",
  "files": [
    "rtl/common/dfu_pkg.sv",
    "rtl/common/dfu_sram_sp.sv",
    "rtl/common/dfu_rf_2p.sv",
    "rtl/common/dfu_clock_gate.sv",
    "rtl/common/dfu_sync.sv",
    "rtl/bank/dfu_bank.sv",
    "rtl/fe/dfu_fe_control.sv",
    "rtl/fe/dfu_fe_query.sv",
    "rtl/fe/dfu_fe_descriptor.sv",
    "rtl/fe/dfu_fe_address.sv",
    "rtl/fe/dfu_fe_elastic.sv",
    "rtl/fe/dfu_fe_tracker.sv",
    "rtl/fe/dfu_fe_scheduler.sv",
    "rtl/fe/dfu_fe_fetch.sv",
    "rtl/fe/dfu_fe_reorder.sv",
    "rtl/fe/dfu_fe_result.sv",
    "rtl/fe/dfu_fe.sv",
    "rtl/top/dfu_reset_ctrl.sv",
    "rtl/top/dfu_handshake_ask.sv",
    "rtl/top/dfu_handshake_answer.sv",
    "rtl/top/dfu_cfg_core.sv",
    "rtl/top/dfu_counters.sv",
    "rtl/top/dfu_revision_straps.sv",
    "rtl/top/dfu_apb_regs.sv",
    "rtl/top/dfu_req_station.sv",
    "rtl/top/dfu_rsp_station.sv",
    "rtl/top/dfu_l2_req_queue.sv",
    "rtl/top/dfu_fill_buffer.sv",
    "rtl/top/dfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "rtl/common/dfu_pkg.sv",
      "rtl/common/dfu_sram_sp.sv",
      "rtl/common/dfu_rf_2p.sv",
      "rtl/common/dfu_clock_gate.sv",
      "rtl/common/dfu_sync.sv",
      "rtl/bank/dfu_bank.sv",
      "rtl/fe/dfu_fe_control.sv",
      "rtl/fe/dfu_fe_query.sv",
      "rtl/fe/dfu_fe_descriptor.sv",
      "rtl/fe/dfu_fe_address.sv",
      "rtl/fe/dfu_fe_elastic.sv",
      "rtl/fe/dfu_fe_tracker.sv",
      "rtl/fe/dfu_fe_scheduler.sv",
      "rtl/fe/dfu_fe_fetch.sv",
      "rtl/fe/dfu_fe_reorder.sv",
      "rtl/fe/dfu_fe_result.sv",
      "rtl/fe/dfu_fe.sv",
      "rtl/top/dfu_reset_ctrl.sv",
      "rtl/top/dfu_handshake_ask.sv",
      "rtl/top/dfu_handshake_answer.sv",
      "rtl/top/dfu_cfg_core.sv",
      "rtl/top/dfu_counters.sv",
      "rtl/top/dfu_revision_straps.sv",
      "rtl/top/dfu_apb_regs.sv",
      "rtl/top/dfu_req_station.sv",
      "rtl/top/dfu_rsp_station.sv",
      "rtl/top/dfu_l2_req_queue.sv",
      "rtl/top/dfu_fill_buffer.sv",
      "rtl/top/dfu_top.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x34.sv",
      "tb/dfu_ref_pkg.sv",
      "tb/dfu_l2_model.sv",
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=joins",
      "+test=descriptors +desc_tag_broken=99",
      "+test=holds",
      "+test=core_reset",
      "+test=apb",
      "+test=sram_random +sram_random +sram_poison=00001234",
      "+test=tag_flip +tag_flip_writes=ffffff000fff +tag_flip_bit=33",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill_error",
      "+test=counter_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["dfu_fe", "dfu_bank", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
