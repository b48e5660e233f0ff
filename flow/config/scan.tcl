# SCAN TWINS
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# CHAINS
# Chain k runs from scan_in[k] to scan_out[k] through flops of one clock; the list
# gives each chain's clock port. The top's slice chains pass through the slices.
set chain_clocks(cse_slice) {clk clk clk clk}
set chain_clocks(uvira_cse) {clk clk clk hclk}

# ORDER
# Flops are taken along east-west strips of this height, alternating direction.
set chain_strip_height 30.0

# A chain must not end on the first stage of a synchronizer.
set synchronizer_first_stages {*stage1*}

# CLOCK GATES
# The kit's scan clock gate, as the RTL's wrapper and synthesis place it.
set clock_gate_masters {sg13g2_slgcp_1}
