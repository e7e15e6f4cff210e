{
  "top": "divcomb",
  "files": [
    "build/wide/src/rtl/divcomb_pkg.sv",
    "build/wide/src/rtl/clock_gate.sv",
    "build/wide/src/rtl/sync_2ff.sv",
    "build/wide/src/rtl/reset_sync.sv",
    "build/wide/src/rtl/sram_1024x64.sv",
    "build/wide/src/rtl/in_port.sv",
    "build/wide/src/rtl/marker_corr.sv",
    "build/wide/src/rtl/marker_lock.sv",
    "build/wide/src/rtl/quality_est.sv",
    "build/wide/src/rtl/buf_ctrl.sv",
    "build/wide/src/rtl/delay_tracker.sv",
    "build/wide/src/rtl/comb_lane.sv",
    "build/wide/src/rtl/combiner.sv",
    "build/wide/src/rtl/out_fifo.sv",
    "build/wide/src/rtl/reg_port.sv",
    "build/wide/src/rtl/reg_file.sv",
    "build/wide/src/rtl/divcomb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "divcomb_tb",
    "files": [
      "build/wide/src/tb/divcomb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/wide/src/tests/cases/",
      "+test=latency +cases=build/wide/src/tests/cases/",
      "+test=offsets +cases=build/wide/src/tests/cases/",
      "+test=bank_conflict +cases=build/wide/src/tests/cases/",
      "+test=core_reset +cases=build/wide/src/tests/cases/",
      "+test=reg_reset +cases=build/wide/src/tests/cases/",
      "+test=reset_sweep +cases=build/wide/src/tests/cases/",
      "+test=ofdm_burst +cases=build/wide/src/tests/cases/",
      "+test=out_shift +cases=build/wide/src/tests/cases/",
      "+test=lock_phases +cases=build/wide/src/tests/cases/",
      "+test=overrun +cases=build/wide/src/tests/cases/",
      "+test=registers +cases=build/wide/src/tests/cases/"
    ]
  },
  "spec": "build/wide/src/doc/specification.rst",
  "model": "build/wide/src/model/divcomb_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
