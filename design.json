{
  "top": "mbaff",
  "files": [
    "rtl/mbaff_sync.sv",
    "rtl/mbaff_reset_sync.sv",
    "rtl/mbaff_clock_gate.sv",
    "rtl/mbaff_sram_64x64.sv",
    "rtl/mbaff_sram_256x48.sv",
    "rtl/mbaff_ring.sv",
    "rtl/mbaff_config_sync.sv",
    "rtl/mbaff_ref_in.sv",
    "rtl/mbaff_cur_in.sv",
    "rtl/mbaff_scheduler.sv",
    "rtl/mbaff_bank_channel.sv",
    "rtl/mbaff_sad_engine.sv",
    "rtl/mbaff_mv_cost.sv",
    "rtl/mbaff_best_select.sv",
    "rtl/mbaff_predictor.sv",
    "rtl/mbaff_decision.sv",
    "rtl/mbaff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbaff_tb",
    "files": [
      "tb/mbaff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=widths",
      "+test=extremes",
      "+test=reset_timing",
      "+test=config",
      "+test=sender_valid",
      "+test=ring_rewrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbaff_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
