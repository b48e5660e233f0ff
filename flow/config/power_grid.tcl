# RAILS
set rail_width 0.44

# TOPMETAL1 STRAPS
# North-south, one supply pair every strap pitch; they are the slice's supply pins
# and, at the top, land on them.
set strap_width 5.0
set strap_offset 21.78

# Each strap meets every Metal1 rail with a stack of vias. Stacks as wide as the
# strap took 5 um of Metal2 to Metal5 at every rail, so the routing tracks under
# each strap were mostly lost; stacks of two cuts keep most of them.
set rail_via_columns 2

# METAL5 STRAPS OVER THE MEMORIES
# East-west across the memories' Metal4 supply pins. At this pitch every memory's
# periphery (the lowest 38.8 um of VDD!) crosses at least one pair.
set memory_strap_width 2.0
set memory_strap_pitch 16.0
set memory_strap_offset 3.0
