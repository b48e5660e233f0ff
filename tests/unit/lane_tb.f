rtl/common/uvira_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_256x64.sv
rtl/slice/lane_twiddle.sv
rtl/slice/lane_multiplier.sv
rtl/slice/lane_butterfly.sv
rtl/slice/lane.sv
rtl/slice/capture_slot.sv
rtl/slice/capture.sv
tests/unit/lane_gate_cell.sv
tests/unit/lane_tb.sv
