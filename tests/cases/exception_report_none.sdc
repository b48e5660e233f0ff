# Clocks of the top and no exception
create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
