rtl/common/uvira_pkg.sv
rtl/common/sram_512x64.sv
rtl/common/clock_gate.sv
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
tests/unit/acc_clock_gate_cell.sv
tests/unit/acc_tb.sv
