{
  "top": "nembus_aoa",
  "files": [
    "rtl/aoa_reset_sync.sv",
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_sram_sums.sv",
    "rtl/aoa_sram_coef.sv",
    "rtl/aoa_sram_delay.sv",
    "rtl/aoa_stream_in.sv",
    "rtl/aoa_config.sv",
    "rtl/aoa_sine_table.sv",
    "rtl/aoa_pilot_loop.sv",
    "rtl/aoa_lane.sv",
    "rtl/aoa_dwell_sums.sv",
    "rtl/aoa_fit_engine.sv",
    "rtl/aoa_mbist_bus.sv",
    "rtl/nembus_aoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aoa_tb",
    "files": [
      "model/aoa_model.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=stalls",
      "+test=boundary",
      "+test=mbist",
      "+test=reset",
      "+test=latency",
      "+test=edges",
      "+test=review",
      "+test=saturation",
      "+test=lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aoa_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
