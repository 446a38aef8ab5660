{
  "top": "rfc_top",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_clock_mux.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_sram_256x64.sv",
    "rtl/rfc_sram_32x46.sv",
    "rtl/rfc_scan_ctrl.sv",
    "rtl/rfc_config.sv",
    "rtl/rfc_mbist.sv",
    "rtl/rfc_clamp.sv",
    "rtl/rfc_line_state.sv",
    "rtl/rfc_tag_lookup.sv",
    "rtl/rfc_rob.sv",
    "rtl/rfc_miss_queue.sv",
    "rtl/rfc_fill.sv",
    "rtl/rfc_pixel_store.sv",
    "rtl/rfc_window_xbar.sv",
    "rtl/rfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lite_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "tb/rfc_tb_pkg.sv",
      "tb/rfc_axi_memory.sv",
      "tb/rfc_scoreboard.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=clamp",
      "+test=backpressure +seed=2",
      "+test=hazards",
      "+test=config",
      "+test=axi_error",
      "+test=resets +seed=3",
      "+test=mbist",
      "+test=scan",
      "+test=handshake",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_windows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
