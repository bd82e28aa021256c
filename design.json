{
  "top": "calw_me",
  "files": [
    "rtl/calw_pkg.sv",
    "rtl/calw_sram_1024x64.sv",
    "rtl/calw_sram_256x32.sv",
    "rtl/calw_clock_gate.sv",
    "rtl/calw_sync.sv",
    "rtl/calw_reset_sync.sv",
    "rtl/calw_window.sv",
    "rtl/calw_line_writer.sv",
    "rtl/calw_vector_band.sv",
    "rtl/calw_regs.sv",
    "rtl/calw_config_sync.sv",
    "rtl/calw_stream_order.sv",
    "rtl/calw_sequencer.sv",
    "rtl/calw_candidates.sv",
    "rtl/calw_match.sv",
    "rtl/calw_cross_path.sv",
    "rtl/calw_cross_check.sv",
    "rtl/calw_decision.sv",
    "rtl/calw_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "hclk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calw_me_tb",
    "files": [
      "tb/calw_stream_source.sv",
      "tb/calw_ahb_master.sv",
      "tb/calw_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config_change",
      "+test=short_long",
      "+test=parity",
      "+test=edges +test_mode=1",
      "+test=tall",
      "+test=random_stall +seed=7",
      "+test=random_stall +case=short_long +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/calw_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}