{
  "top": "edge_smoother",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/single_port/sram_pair.sv",
    "rtl/sram_1p.sv",
    "rtl/strip_input.sv",
    "rtl/single_port/line_buffers.sv",
    "rtl/window.sv",
    "rtl/gradient_engine.sv",
    "rtl/neighborhood.sv",
    "rtl/edge_classifier.sv",
    "rtl/trap_thin.sv",
    "rtl/pulse_stage.sv",
    "rtl/apb_registers.sv",
    "rtl/cdc_handshake.sv",
    "rtl/bist_mux.sv",
    "rtl/edge_smoother.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edge_smoother_tb",
    "files": [
      "tb/edge_smoother_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=features",
      "+test=reconfig",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=bist",
      "+test=malformed",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
