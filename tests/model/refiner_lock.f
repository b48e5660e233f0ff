rtl/common/uvira_pkg.sv
model/carrier_gen_pkg.sv
model/cse_model_pkg.sv
model/refiner_model.sv
tests/model/refiner_tap_source.sv
tests/model/refiner_lock_tb.sv
