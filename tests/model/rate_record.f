build/rate/src/rtl/common/uvira_pkg.sv
build/rate/src/model/cse_model_pkg.sv
build/rate/src/model/carrier_gen_pkg.sv
tests/model/rate_record_tb.sv
