rtl/common/uvira_pkg.sv
model/cse_model_pkg.sv
rtl/common/clock_gate.sv
tests/unit/front_cells.sv
rtl/slice/front_gain.sv
rtl/slice/front_nonlinear.sv
rtl/slice/front_estimate.sv
rtl/slice/front_tap.sv
rtl/slice/slice_front.sv
rtl/slice/slice_regs.sv
rtl/slice/slice_ctrl.sv
tests/unit/front_tb.sv
