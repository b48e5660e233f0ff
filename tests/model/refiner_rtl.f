rtl/common/uvira_pkg.sv
rtl/common/clock_gate.sv
rtl/top/refiner_lookup.sv
rtl/top/refiner_nco.sv
rtl/top/refiner_loop_filter.sv
rtl/top/refiner_lock_detector.sv
rtl/top/refiner_frequency_detector.sv
rtl/top/refiner.sv
model/carrier_gen_pkg.sv
model/cse_model_pkg.sv
model/refiner_model.sv
tests/model/refiner_gate_cell.sv
tests/model/refiner_tap_source.sv
tests/model/refiner_rtl_tb.sv
