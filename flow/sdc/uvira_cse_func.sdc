set core_period 7.692
set fabric_period 20.0

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.23 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# CLOCK CROSSINGS
# clk and hclk are unrelated. Every crossing goes through a synchronizer or the
# request-acknowledge handshake, whose data stays still while the request is open.
# The bound keeps each crossing's skew under one core clock period, so the copied
# word has settled before the synchronized request samples it; hold is meaningless
# between unrelated clocks.
set crossing_bound 7.0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in
# their own domain, or straight to the clears in test mode. The bound keeps the
# reset tree inside one core clock period; removal has no fixed clock to meet.
# Only the registers' clear pins are named, so that no data path from a reset
# port falls under the bound unseen.
set reset_inputs [get_ports {rst_n hresetn}]
set register_clears [get_pins */RESET_B]
set_max_delay $crossing_bound -from $reset_inputs -to $register_clears
set_false_path -hold -from $reset_inputs -to $register_clears

# hresetn also enters the flop that notes an address phase during the reset
# release. It rises while the master, in reset with it, drives IDLE, so the flop's
# input cannot change at that hclk edge; it keeps the reset's bound and no hold.
set early_flag [get_pins {u_ahb_slave.early_q*/D}]
set_max_delay $crossing_bound -from [get_ports hresetn] -to $early_flag
set_false_path -hold -from [get_ports hresetn] -to $early_flag

# Where the flow leaves test_mode free, rst_n also reaches the clock gates'
# enables past its synchronizer, as in shift; it keeps the reset's bound there.
set gate_enables [get_pins {*u_clock_gate.u_cell/GATE}]
if {[info exists scan_controls_free] && $scan_controls_free} {
    set_max_delay $crossing_bound -from [get_ports rst_n] -to $gate_enables
}

# The slave holds HREADYOUT high while hresetn is low, straight from the port: that
# path is bounded by one fabric clock period, the output budget included.
set_max_delay $fabric_period -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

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
set fabric [at_mean_arrival hclk]

# CHANNELIZER STREAMS
set stream_inputs [get_ports {ch*_valid ch*_tag[*] ch*_i[*] ch*_q[*]}]
set_input_delay {*}$core -max 3.5 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs

# RECORD STREAM
set_input_delay {*}$core -max 3.8 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]

set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$core -max 3.8 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SCAN INTERFACE
# Chain 3 holds the fabric clock's flops; every other chain, the slices' included,
# is clocked by clk. The controls are timed against clk. Where the flow leaves them
# free, their paths into the fabric domain are false: both are held still in
# functional operation and constant in every sign-off mode.
# The top's scan ports take small shares of the period because the slices' own scan
# ports already take half of it at their pins.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.2 * $core_period}] $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls
if {[info exists scan_controls_free] && $scan_controls_free} {
    set_false_path -from $scan_controls -to [get_clocks hclk]
}

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

set_input_delay {*}$fabric -max [expr {0.2 * $fabric_period}] [get_ports scan_in[3]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in[3]]
set_output_delay {*}$fabric -max [expr {0.3 * $fabric_period}] [get_ports scan_out[3]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[3]]
