{
  "top": "divcomb",
  "files": [
    "rtl/divcomb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x32.sv",
    "rtl/in_port.sv",
    "rtl/marker_corr.sv",
    "rtl/marker_lock.sv",
    "rtl/quality_est.sv",
    "rtl/buf_ctrl.sv",
    "rtl/delay_tracker.sv",
    "rtl/comb_lane.sv",
    "rtl/combiner.sv",
    "rtl/out_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/divcomb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "divcomb_tb",
    "files": ["tb/divcomb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=offsets",
      "+test=bank_conflict",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=ofdm_burst",
      "+test=out_shift",
      "+test=lock_phases",
      "+test=overrun",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/divcomb_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
