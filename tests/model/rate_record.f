rtl/common/uvira_pkg.sv
model/cse_model_pkg.sv
model/carrier_gen_pkg.sv
tests/model/rate_record_tb.sv
