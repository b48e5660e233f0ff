rtl/common/uvira_pkg.sv
model/cse_model_pkg.sv
model/carrier_gen_pkg.sv
tests/model/census_run_pkg.sv
tests/model/longest_dwell_tb.sv
