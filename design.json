{
  "top": "huallaga_reg",
  "files": [
    "rtl/hreg_sram_bank.sv",
    "rtl/hreg_sram_field.sv",
    "rtl/hreg_sram_delay.sv",
    "rtl/hreg_sync.sv",
    "rtl/hreg_reset_sync.sv",
    "rtl/hreg_clock_gate.sv",
    "rtl/hreg_reg_port.sv",
    "rtl/hreg_regs.sv",
    "rtl/hreg_cam_in.sv",
    "rtl/hreg_ref_fill.sv",
    "rtl/hreg_window_fetch.sv",
    "rtl/hreg_bank_array.sv",
    "rtl/hreg_window_store.sv",
    "rtl/hreg_sad_array.sv",
    "rtl/hreg_peak_fit.sv",
    "rtl/hreg_tracker.sv",
    "rtl/hreg_field_store.sv",
    "rtl/hreg_dewarp.sv",
    "rtl/hreg_scan_delay.sv",
    "rtl/hreg_out_stream.sv",
    "rtl/huallaga_reg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "huallaga_reg_tb",
    "files": ["tb/huallaga_reg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=residues",
      "+case=long_run",
      "+case=drift_limits",
      "+case=runs",
      "+case=gaps",
      "+case=resets_traffic",
      "+case=resets_transfer",
      "+case=secded",
      "+case=lost_segment",
      "+case=underrun_framing",
      "+case=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/huallaga_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/huallaga_reg.sdc"]
  },
  "goal": {"figure": "bench_row_cycles", "claimed": 544},
  "lineage": {"kind": "own", "documents": ["Single-event upsets in cache memory (dissertation abstract)"]}
}
