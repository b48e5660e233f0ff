rtl/common/uvira_pkg.sv
model/cse_model_pkg.sv
model/carrier_gen_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_256x64.sv
rtl/common/sram_512x64.sv
tests/unit/acc_clock_gate_cell.sv
rtl/slice/front_gain.sv
rtl/slice/front_nonlinear.sv
rtl/slice/front_estimate.sv
rtl/slice/front_tap.sv
rtl/slice/slice_front.sv
rtl/slice/slice_regs.sv
rtl/slice/slice_ctrl.sv
rtl/slice/capture_slot.sv
rtl/slice/capture.sv
rtl/slice/lane_twiddle.sv
rtl/slice/lane_multiplier.sv
rtl/slice/lane_butterfly.sv
rtl/slice/lane.sv
rtl/slice/acc_lane_queue.sv
rtl/slice/acc_bank_arbiter.sv
rtl/slice/acc_bank_pipe.sv
rtl/slice/acc_clear.sv
rtl/slice/peak_pair_max.sv
rtl/slice/peak_top4.sv
rtl/slice/peak_float24.sv
rtl/slice/peak_search.sv
rtl/slice/peak_out.sv
rtl/slice/accumulator.sv
rtl/slice/cse_slice.sv
tests/unit/slice_tb.sv
