source flow/sdc/cse_slice_func.sdc

# A 2 ns clock that no slice path can meet
create_clock -name clk -period 2.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
