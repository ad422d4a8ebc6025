{
  "top": "llrf",
  "files": [
    "build/fault-mute/rtl/llrf_sync.sv",
    "build/fault-mute/rtl/llrf_reset_sync.sv",
    "build/fault-mute/rtl/llrf_clock_mux.sv",
    "build/fault-mute/rtl/llrf_clock_gate.sv",
    "build/fault-mute/rtl/llrf_sram_1p.sv",
    "build/fault-mute/rtl/llrf_sram_2p.sv",
    "build/fault-mute/rtl/llrf_input.sv",
    "build/fault-mute/rtl/llrf_error.sv",
    "build/fault-mute/rtl/llrf_pi.sv",
    "build/fault-mute/rtl/llrf_sum.sv",
    "build/fault-mute/rtl/llrf_output.sv",
    "build/fault-mute/rtl/llrf_comb.sv",
    "build/fault-mute/rtl/llrf_feedforward.sv",
    "build/fault-mute/rtl/llrf_cordic.sv",
    "build/fault-mute/rtl/llrf_polar.sv",
    "build/fault-mute/rtl/llrf_turn.sv",
    "build/fault-mute/rtl/llrf_capture.sv",
    "build/fault-mute/rtl/llrf_event_rx.sv",
    "build/fault-mute/rtl/llrf_apb.sv",
    "build/fault-mute/rtl/llrf_config.sv",
    "build/fault-mute/rtl/llrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_evt",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llrf_tb",
    "files": [
      "tb/llrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=saturation",
      "+test=comb_dither",
      "+test=events",
      "+test=capture",
      "+test=resets",
      "+test=polar",
      "+test=learning",
      "+test=align",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/llrf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/llrf_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
