# TREE
# The kit's fanout limit of 8 holds on clock nets too, at the leaves and above.
# Leaf clusters span up to 100 um, so that most leaf buffers drive eight
# registers; at 60 um they averaged five.
# Tree buffers may stand up to 1000 um apart. At 500 um the slice's tree, from
# its clock pin at the north-west corner, was built in branches of two to four,
# 15 to 19 levels deep, and its registers were clocked 2.9 ns after the pin.
# With 1000 um and the leaves' slew aim raised from 84 to 139 ps (the tools'
# make include) it is 10 to 13 levels deep and its registers come 2.3 ns after
# the pin.
set tree_options {
    -sink_clustering_size 8
    -sink_clustering_max_diameter 100
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -root_buf sg13g2_buf_16
    -distance_between_buffers 1000
    -apply_ndr none
}
set clock_fanout_limit 8

# Options that only the layout program knows come from the tools' make include.
if {[info exists ::env(TREE_TOOL_OPTIONS)]} {
    lappend tree_options {*}$::env(TREE_TOOL_OPTIONS)
}

# MEMORY BRANCH
# The memories hang on a branch of their own from the clock port, a buffer near
# the port and one at each memory, so that they are clocked about 0.8 ns before
# the registers at the slow corner.
set memory_root_cell sg13g2_buf_16
set memory_leaf_cell sg13g2_buf_4
set memory_early_target 0.8
set memory_early_tolerance 0.1
set memory_delay_cell sg13g2_buf_2
set memory_delay_steps 12

# On extracted wires the branch is trimmed again where a memory is more than
# 0.06 ns off the target, in at most three rounds. A trim buffer by
# a leaf adds about 0.08 ns at the slow corner.
set memory_route_tolerance 0.06
set memory_route_rounds 3
set memory_trim_delay 0.08

# REGISTER TREE ON EXTRACTED WIRES
# After routing, branches whose registers are clocked more than the window
# before the latest register get trim buffers, in at most three rounds. One
# trim buffer ahead of a tree buffer moved its branch by about 0.12 ns at the
# slow corner on extracted wires, so no branch is trimmed past the latest
# register by a window smaller than that.
set balanced_clocks {clk}
set clock_pass_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set balance_window 0.12
set balance_trim_cell sg13g2_buf_2
set balance_trim_delay 0.12

# At the top the slices' floor moves whole branches by several trims, and a
# leaf whose early registers alone are trimmed drives less and clocks the rest
# earlier, which only the next round sees: three rounds left the ECO'd top at
# 0.143 ns, with its earliest registers on a leaf that the last round had
# trimmed in part. The slice takes three, since a fourth and fifth round left
# its spread at 0.130 and 0.133 ns after 0.128 ns. With the clock port at the
# east end of the north edge, the top's registers come about 0.65 ns apart
# after routing and each round takes 0.01 to 0.4 ns off, so the top takes up
# to eight rounds; rounds end once one adds no trim.
set balance_rounds [expr {$level eq $partition ? 3 : 8}]

# A round trims every branch more than the window before the latest register,
# and its routes move other branches by up to 0.025 ns, so a round after the
# spread has come within the bound can take it out again. Rounds end once the
# spread is within this stop, 0.01 ns inside the plan's 0.15 ns bound, and the
# floor is met.
set balance_stop 0.14

# A trim counted at 0.12 ns measured 0.10 to 0.17 ns on extracted wires, and
# a branch behind it moved up to 0.155 ns, since the trim's weak drive also
# slows the cells behind it. A trimmed branch whose latest register then lies
# more than the tolerance past the latest register before the round takes the
# next stronger trim cell, which moves it less, and at the strongest the trim
# is taken out and its branch is not trimmed again.
set balance_overshoot_tolerance 0.005
set balance_stronger_cells {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# REPAIR
# Hold is repaired to no margin behind the tree. The memories' input hold grows
# with their clock slew and extraction moves it, which the routed repair mends
# with its own floor on sign-off's extraction. On the updated kit, without delay
# cells, a margin of 0.02 ns here and at global routing took 2,085 hold buffers
# in the slice and none took 1,248, with the same floor after routing.
set hold_margin 0.0

# Setup is repaired behind the tree with some margin, since the slice's worst
# path read 0.27 ns worse on extracted wires than at global routing; the routed
# repair times each corner as sign-off extracts it and mends the rest.
set setup_margin 0.1

# SLICES' CLOCK AT THE TOP
# Flat, the slices' registers' mean is held this far before the top's. The
# flat hold check of the top's outputs is timed against the mean of all five
# levels: with the slices 0.04 ns after the top's registers it failed by 0.018
# ns at the fast corner, and with them 0.046 ns before it passed. The slices'
# mean is estimated from their clock pins and the slice's own latency, which
# read 0.032 to 0.040 ns later than the flat check on four top layouts.
set slice_mean_lead 0.05

# Where the top's registers still come later after routing, each slice clock
# pin gets trim buffers, each about 0.11 ns at the slow corner.
set slice_clock_trim_cell sg13g2_buf_8
set slice_clock_trim_delay 0.11
