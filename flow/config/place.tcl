# GLOBAL PLACEMENT
# Rows are sized for the final cell area, so the placement spreads a little above
# the utilization that the netlist alone gives.
set place_density(cse_slice) 0.70
set place_density(uvira_cse) 0.70
set place_options {-timing_driven -routability_driven}

# TIE CELLS
# Every tied pin gets a tie cell of its own near it.
set tie_separation 5.0

# REPAIR
# Slew, capacitance and fanout first; setup repair at placement only where the
# clock is missed by more than this.
set repair_setup_below -0.05
