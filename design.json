{
  "top": "perdido_mdec",
  "files": [
    "rtl/mdec_sync.sv",
    "rtl/mdec_reset_sync.sv",
    "rtl/mdec_clock_gate.sv",
    "rtl/mdec_clock_mux.sv",
    "rtl/mdec_sram_512x64.sv",
    "rtl/mdec_sram_64x64.sv",
    "rtl/mdec_clock_phase.sv",
    "rtl/mdec_test_ctrl.sv",
    "rtl/mdec_ingress.sv",
    "rtl/mdec_config.sv",
    "rtl/mdec_map_bank.sv",
    "rtl/mdec_map_ctrl.sv",
    "rtl/mdec_classifier.sv",
    "rtl/mdec_track_engine.sv",
    "rtl/mdec_track_manager.sv",
    "rtl/mdec_engine_bus.sv",
    "rtl/mdec_frame_decode.sv",
    "rtl/mdec_report_queue.sv",
    "rtl/perdido_mdec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.843, "target_ns": 7.843},
    {"port": "test_tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "test_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mdec_tb",
    "files": ["tb/mdec_model.sv", "tb/mdec_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=banks +seed=2",
      "+test=marker +seed=3",
      "+test=spawn +seed=4",
      "+test=config +seed=5",
      "+test=backpressure +seed=6",
      "+test=rst,rst_async +seed=7",
      "+test=trst,capture +seed=8",
      "+test=retire,generation +seed=9",
      "+test=manchester +seed=10",
      "+test=wrap +seed=11",
      "+test=bits,takes +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mdec_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
