set period 40.0

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# EVERY PORT
# The top gives its shift ports 10 ns each way; the slice takes 12 ns, which leaves
# the top's wiring to the slice pins inside the same cycle.
set inputs [get_ports {rst_n in_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] pk_ready scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$core -min 0.0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$core -min 0.0 $outputs
