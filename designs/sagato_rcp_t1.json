{
  "top": "sagato_rcp_t1",
  "files": [
    "rtl/rcp_reset_sync.sv",
    "rtl/rcp_clock_gate.sv",
    "rtl/rcp_sram_1p_512x64.sv",
    "rtl/rcp_sram_2p_256x32.sv",
    "rtl/rcp_sincos.sv",
    "rtl/rcp_cordic_iter.sv",
    "rtl/rcp_cordic_pipe.sv",
    "rtl/rcp_log2.sv",
    "rtl/rcp_skid.sv",
    "rtl/rcp_burst_fitter.sv",
    "rtl/rcp_lane_ctrl.sv",
    "rtl/rcp_trip_lane.sv",
    "rtl/rcp_correlator.sv",
    "rtl/rcp_moments.sv",
    "rtl/rcp_unfolder.sv",
    "rtl/rcp_stream_out.sv",
    "rtl/rcp_regs.sv",
    "rtl/sagato_rcp.sv",
    "rtl/sagato_rcp_t1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "aclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sagato_rcp_t1_tb",
    "files": [
      "tb/sagato_rcp_t1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_t1"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=unfold",
      "+test=config",
      "+test=blocks",
      "+test=resets",
      "+test=triggers",
      "+test=registers",
      "+test=stream",
      "+test=layout",
      "+test=commit",
      "+test=commit_edges",
      "+test=commit_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
