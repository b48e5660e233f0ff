{
 "top": "cse_slice",
 "files": [
  "build/rate/src/rtl/common/uvira_pkg.sv",
  "build/rate/src/rtl/common/clock_gate.sv",
  "build/rate/src/rtl/common/reset_sync.sv",
  "build/rate/src/rtl/common/sram_256x32.sv",
  "build/rate/src/rtl/common/sram_256x64.sv",
  "build/rate/src/rtl/common/sram_512x64.sv",
  "build/rate/src/rtl/common/sync_2ff.sv",
  "build/rate/src/rtl/slice/acc_bank_arbiter.sv",
  "build/rate/src/rtl/slice/acc_bank_pipe.sv",
  "build/rate/src/rtl/slice/acc_clear.sv",
  "build/rate/src/rtl/slice/acc_lane_queue.sv",
  "build/rate/src/rtl/slice/accumulator.sv",
  "build/rate/src/rtl/slice/capture.sv",
  "build/rate/src/rtl/slice/capture_slot.sv",
  "build/rate/src/rtl/slice/cse_slice.sv",
  "build/rate/src/rtl/slice/front_estimate.sv",
  "build/rate/src/rtl/slice/front_gain.sv",
  "build/rate/src/rtl/slice/front_nonlinear.sv",
  "build/rate/src/rtl/slice/front_tap.sv",
  "build/rate/src/rtl/slice/lane.sv",
  "build/rate/src/rtl/slice/lane_butterfly.sv",
  "build/rate/src/rtl/slice/lane_multiplier.sv",
  "build/rate/src/rtl/slice/lane_twiddle.sv",
  "build/rate/src/rtl/slice/peak_float24.sv",
  "build/rate/src/rtl/slice/peak_out.sv",
  "build/rate/src/rtl/slice/peak_pair_max.sv",
  "build/rate/src/rtl/slice/peak_search.sv",
  "build/rate/src/rtl/slice/peak_top4.sv",
  "build/rate/src/rtl/slice/slice_ctrl.sv",
  "build/rate/src/rtl/slice/slice_front.sv",
  "build/rate/src/rtl/slice/slice_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "uvira_cse_tb",
  "files": [
   "build/rate/src/rtl/top/ahb_crossing.sv",
   "build/rate/src/rtl/top/ahb_slave.sv",
   "build/rate/src/rtl/top/classifier.sv",
   "build/rate/src/rtl/top/classifier_log.sv",
   "build/rate/src/rtl/top/dwell_sequencer.sv",
   "build/rate/src/rtl/top/record_emitter.sv",
   "build/rate/src/rtl/top/refiner.sv",
   "build/rate/src/rtl/top/refiner_frequency_detector.sv",
   "build/rate/src/rtl/top/refiner_lock_detector.sv",
   "build/rate/src/rtl/top/refiner_lookup.sv",
   "build/rate/src/rtl/top/refiner_loop_filter.sv",
   "build/rate/src/rtl/top/refiner_nco.sv",
   "build/rate/src/rtl/top/reset_pipeline.sv",
   "build/rate/src/rtl/top/table_arbiter.sv",
   "build/rate/src/rtl/top/top_regs.sv",
   "build/rate/src/rtl/top/uvira_cse.sv",
   "build/rate/src/model/carrier_gen_pkg.sv",
   "build/rate/src/model/cse_model_pkg.sv",
   "build/rate/src/model/refiner_model.sv",
   "build/rate/src/tb/uvira_tb_pkg.sv",
   "build/rate/src/tb/census_scoreboard_pkg.sv",
   "build/rate/src/tb/stream_driver.sv",
   "build/rate/src/tb/ahb_master.sv",
   "build/rate/src/tb/record_monitor.sv",
   "build/rate/src/tb/cse_harness.sv",
   "build/rate/src/tb/uvira_cse_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=smoke",
   "+test=classify +seed=1",
   "+test=classify +seed=2",
   "+test=workload",
   "+test=resets +seed=1",
   "+test=backpressure",
   "+test=ahb_errors",
   "+test=lanes_bank",
   "+test=full_range",
   "+test=four_queued",
   "+test=silence",
   "+test=reset_frame"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/rate/src/model/cse_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/sdc/cse_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
