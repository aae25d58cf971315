# Release 1.2.1, whose layout release 1.3 changes in metal only. Only the
# report queue differs from rtl/files.f.
rtl/mdec_sync.sv
rtl/mdec_reset_sync.sv
rtl/mdec_clock_gate.sv
rtl/mdec_clock_mux.sv
rtl/mdec_sram_512x64.sv
rtl/mdec_sram_64x64.sv
rtl/mdec_clock_phase.sv
rtl/mdec_test_ctrl.sv
rtl/mdec_ingress.sv
rtl/mdec_config.sv
rtl/mdec_map_bank.sv
rtl/mdec_map_ctrl.sv
rtl/mdec_classifier.sv
rtl/mdec_track_engine.sv
rtl/mdec_track_manager.sv
rtl/mdec_engine_bus.sv
rtl/mdec_frame_decode.sv
base/rtl/mdec_report_queue.sv
rtl/perdido_mdec.sv
