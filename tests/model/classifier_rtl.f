rtl/common/uvira_pkg.sv
rtl/common/clock_gate.sv
rtl/top/classifier_log.sv
rtl/top/classifier.sv
model/cse_model_pkg.sv
model/carrier_gen_pkg.sv
tests/model/census_run_pkg.sv
tests/model/classifier_gate_cell.sv
tests/model/classifier_rtl_tb.sv
