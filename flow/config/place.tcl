# GLOBAL PLACEMENT
# Rows are sized for the final cell area, so the slice's placement spreads a little
# above the utilization that the netlist alone gives. The top's band is 40% full and
# its logic gathers where the slices' wires meet, so it spreads wider.
set place_density(cse_slice) 0.70
set place_density(uvira_cse) 0.50

# The placement's own buffering runs at an overflow of 0.3, on wires far longer
# than the legal places give, and took 5% of the slice's area; the repair after
# detailed placement buffers on the real places instead.
set place_options {-timing_driven -routability_driven -keep_resize_below_overflow 0}

# Cells swell until the routes' demand reaches this share of their capacity,
# which the global route stage then reduces for pin access. The top's band
# carries the slices' wires east and west, and its Metal3 and Metal5 ran full in
# the middle at 0.9; its rows are 40% used, so its cells may swell further. On
# the updated kit 0.6 in place of 0.7 gave the routed top 0.2 ns more setup
# slack, with as many gcell edges over in the middle of the band.
set routability_target(cse_slice) 0.9
set routability_target(uvira_cse) 0.6

# TIE CELLS
# Each tie cell drives up to the kit's fanout limit of 8 loads, taken in bands of
# 20 um, so that a tie wire stays short.
set tie_group_size 8
set tie_band 20.0

# REPAIR
# Slew, capacitance and fanout first; setup repair at placement only where the
# clock is missed by more than this.
set repair_setup_below -0.05
