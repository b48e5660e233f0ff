set period 40.0

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 0.23 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# CLOCK CROSSINGS
# The tester's two shift clocks are not related either. Chains stay inside one domain,
# and the functional crossings keep the bound of the functional mode.
set crossing_bound 7.0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# In test mode both reset ports drive the clears straight, past the synchronizers;
# the bound matches the shift port budget. Only the registers' clear pins are
# named, so that no data path from a reset port falls under the bound unseen.
set reset_inputs [get_ports {rst_n hresetn}]
set register_clears [get_pins */RESET_B]
set_max_delay 10.0 -from $reset_inputs -to $register_clears
set_false_path -hold -from $reset_inputs -to $register_clears

# rst_n also reaches the clock gates' enables, which scan_en overrides in shift,
# so the path changes no clock here. It keeps the reset's bound and no hold.
set gate_enables [get_pins {*u_clock_gate.u_cell/GATE}]
set_max_delay 10.0 -from [get_ports rst_n] -to $gate_enables
set_false_path -hold -from [get_ports rst_n] -to $gate_enables

# The slave holds HREADYOUT high while hresetn is low, straight from the port: that
# path is bounded by one fabric clock period, the output budget included.
set_max_delay $period -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# SCAN CONTROLS
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_load 0.020 [all_outputs]
if {![info exists no_port_drivers] || !$no_port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE PORTS
set core_inputs [get_ports {ch*_valid ch*_tag[*] ch*_i[*] ch*_q[*] rec_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs

set core_outputs [get_ports {rec_valid rec_data[*] rec_last scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[3]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[3]}]
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
