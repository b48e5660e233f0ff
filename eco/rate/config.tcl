# NAMES
# Every cell and net that the ECO adds carries the prefix, so that sign-off's
# frozen check can list them with one wildcard.
set rate_prefix rate_eco

# PLACEMENT
# A new cell starts at the mean place of the pins that it connects to; cells
# that connect only to other new cells take their places in later passes.
set rate_place_passes 4

# CONE REPAIR
# Setup margin of the new cones on placement estimates, ahead of routing.
set rate_cone_margin 0.1

# REPAIR
# The kit-update ECO's margins and floors (eco/config.tcl) with its rounds.
# The repair is limited to the hold and setup of the changed paths by the
# floors: the start layout meets both.
set rate_repair_rounds 6

# The kit-update ECO sizes every path below 0.08 ns. Here that took in a path
# of lane 1's multiplier that the change does not touch (+0.079 ns at the
# start), whose rerouted nets then lost more than the sizing gained, so the
# functional ECO sizes only paths below the floor.
set eco_setup_target $eco_setup_floor

# CELLS
# A sweep removes cells of these classes when nothing reads their outputs.
set rate_sweep_pattern {^sg13g2_(?!s?dfrbp|sdfbbp|dl[hl]|s?lgcp|sighold|fill|decap|antennanp)}
set rate_buffer_pattern {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$}
set rate_diode_cell sg13g2_antennanp
