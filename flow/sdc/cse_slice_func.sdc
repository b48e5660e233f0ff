set period 7.692

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# SCAN CONTROLS
# Held off in functional sign-off. The flow sets scan_controls_free and leaves them
# timed as inputs instead, so that shift paths are repaired with the rest.
if {![info exists scan_controls_free] || !$scan_controls_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# STREAM INTERFACE
# The stream crosses the top from its ports (3.5 ns) through the port strip, so it
# arrives later than the other inputs.
set stream_inputs [get_ports {in_valid in_tag[*] in_i[*] in_q[*]}]
set_input_delay {*}$core -max [expr {0.6 * $period}] $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs

# REGISTER INTERFACE
set register_inputs [get_ports {rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $register_inputs
set_input_delay {*}$core -min 0.0 $register_inputs

set register_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$core -max [expr {0.5 * $period}] $register_outputs
set_output_delay {*}$core -min 0.0 $register_outputs

# PEAK AND TAP INTERFACE
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports pk_ready]
set_input_delay {*}$core -min 0.0 [get_ports pk_ready]

set result_outputs [get_ports {pk_valid pk_carrier[*] pk_index[*] pk_data[*] pk_last tap_valid[*] tap_data[*]}]
set_output_delay {*}$core -max [expr {0.5 * $period}] $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# SCAN INTERFACE
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs

set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]
