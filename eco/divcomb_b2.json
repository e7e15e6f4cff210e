{
  "top": "divcomb",
  "files": [
    "build/b2/src/rtl/divcomb_pkg.sv",
    "build/b2/src/rtl/clock_gate.sv",
    "build/b2/src/rtl/sync_2ff.sv",
    "build/b2/src/rtl/reset_sync.sv",
    "build/b2/src/rtl/sram_1024x32.sv",
    "build/b2/src/rtl/in_port.sv",
    "build/b2/src/rtl/marker_corr.sv",
    "build/b2/src/rtl/marker_lock.sv",
    "build/b2/src/rtl/quality_est.sv",
    "build/b2/src/rtl/buf_ctrl.sv",
    "build/b2/src/rtl/delay_tracker.sv",
    "build/b2/src/rtl/comb_lane.sv",
    "build/b2/src/rtl/combiner.sv",
    "build/b2/src/rtl/out_fifo.sv",
    "build/b2/src/rtl/reg_port.sv",
    "build/b2/src/rtl/reg_file.sv",
    "build/b2/src/rtl/divcomb.sv"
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
      "build/b2/src/tb/divcomb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/b2/src/tests/cases/",
      "+test=latency +cases=build/b2/src/tests/cases/",
      "+test=offsets +cases=build/b2/src/tests/cases/",
      "+test=bank_conflict +cases=build/b2/src/tests/cases/",
      "+test=core_reset +cases=build/b2/src/tests/cases/",
      "+test=reg_reset +cases=build/b2/src/tests/cases/",
      "+test=reset_sweep +cases=build/b2/src/tests/cases/",
      "+test=ofdm_burst +cases=build/b2/src/tests/cases/",
      "+test=out_shift +cases=build/b2/src/tests/cases/",
      "+test=lock_phases +cases=build/b2/src/tests/cases/",
      "+test=overrun +cases=build/b2/src/tests/cases/",
      "+test=registers +cases=build/b2/src/tests/cases/"
    ]
  },
  "spec": "build/b2/src/doc/specification.rst",
  "model": "build/b2/src/model/divcomb_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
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
