rtl/common/uvira_pkg.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x32.sv
rtl/common/sram_256x64.sv
rtl/common/sram_512x64.sv
rtl/common/sync_2ff.sv
rtl/slice/acc_bank_arbiter.sv
rtl/slice/acc_bank_pipe.sv
rtl/slice/acc_clear.sv
rtl/slice/acc_lane_queue.sv
rtl/slice/accumulator.sv
rtl/slice/capture.sv
rtl/slice/capture_slot.sv
rtl/slice/cse_slice.sv
rtl/slice/front_estimate.sv
rtl/slice/front_gain.sv
rtl/slice/front_nonlinear.sv
rtl/slice/front_tap.sv
rtl/slice/lane.sv
rtl/slice/lane_butterfly.sv
rtl/slice/lane_multiplier.sv
rtl/slice/lane_twiddle.sv
rtl/slice/peak_float24.sv
rtl/slice/peak_out.sv
rtl/slice/peak_pair_max.sv
rtl/slice/peak_search.sv
rtl/slice/peak_top4.sv
rtl/slice/slice_ctrl.sv
rtl/slice/slice_front.sv
rtl/slice/slice_regs.sv
rtl/top/ahb_crossing.sv
rtl/top/ahb_slave.sv
rtl/top/classifier.sv
rtl/top/classifier_log.sv
rtl/top/dwell_sequencer.sv
rtl/top/record_emitter.sv
rtl/top/refiner.sv
rtl/top/refiner_frequency_detector.sv
rtl/top/refiner_lock_detector.sv
rtl/top/refiner_lookup.sv
rtl/top/refiner_loop_filter.sv
rtl/top/refiner_nco.sv
rtl/top/reset_pipeline.sv
rtl/top/table_arbiter.sv
rtl/top/top_regs.sv
rtl/top/uvira_cse.sv
tests/unit/acc_clock_gate_cell.sv
model/cse_model_pkg.sv
model/carrier_gen_pkg.sv
tb/uvira_tb_pkg.sv
tb/ahb_master.sv
tests/unit/rate_word_tb.sv
