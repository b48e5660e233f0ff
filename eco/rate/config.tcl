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

# CELLS
# A sweep removes cells of these classes when nothing reads their outputs.
set rate_sweep_pattern {^sg13g2_(?!s?dfrbp|sdfbbp|dl[hl]|s?lgcp|sighold|fill|decap|antennanp)}
set rate_buffer_pattern {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$}
set rate_diode_cell sg13g2_antennanp
