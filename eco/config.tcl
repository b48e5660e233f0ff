# SWAPS
# Every delay cell is slower than any buffer, so the slowest buffer is the
# nearest in delay. The two-drive multiplexer is one site wider than the banned
# one.
set swap_cells {
    sg13g2_dlygate4sd1_1 sg13g2_buf_1
    sg13g2_dlygate4sd2_1 sg13g2_buf_1
    sg13g2_dlygate4sd3_1 sg13g2_buf_1
    sg13g2_mux2_1 sg13g2_mux2_2
}

# MEMORY BRANCH
# A memory whose inputs miss hold at the fast corner loses the trim buffer
# ahead of its leaf, which clocks it earlier, if that keeps it within the clock
# check's window of 0.7 to 0.9 ns early at the slow corner with the guard to
# spare. Padding takes what is left. The guard also covers the difference
# between the flow's extraction and sign-off's, which put a trial ECO'd top's
# peak list memory at 0.884 ns early where the flow read 0.875 ns.
set memory_retrim 1
set memory_window_high 0.9
set memory_window_guard 0.05

# REPAIR
# Each corner is timed on sign-off's extraction, so hold needs only a small
# margin; the flow's 0.05 ns took 894 buffers in the slice, 0.02 took 778.
set eco_hold_margin 0.02
set eco_hold_floor 0.02
set eco_electrical_margin 10

# Setup is mended towards a margin, since the changed nets' new routes move
# the slack by up to 0.1 ns either way; each route is followed by another
# round while setup is below the floor. The slice's views take their minimum
# period from its worst path, which the top checks at each slice's clock pin:
# on release 1.1's slice, repairs to 0.03 ns until that was met ended five
# rounds at -0.005 ns, and the top's sign-off failed there. A trim buffer at a
# register's clock pin is counted at 0.15 ns against the paths that the
# register launches.
set eco_setup_target 0.08
set eco_setup_floor 0.02
set eco_trim_delay 0.15
set eco_skew_limit 0.15
set eco_skew_guard 0.02
set eco_sizing_rounds 20
set eco_sizing_paths 20
set eco_sizing_reach 5.0
set eco_repair_rounds 8

# A net on a failing path is split where its pins span more than this, in um
# along both axes.
set eco_split_span 150
set eco_split_cell sg13g2_buf_8

# Where the register spread at the slow corner is above the trigger, leaves
# whose registers come more than the target before the latest one are loaded,
# keeping the room before the latest; the paths of their registers must keep
# the margin. The routed balance now evens the spread, and the loads stay off:
# on the overflow trial's layouts they slowed the top's latest branch and
# widened its spread to 0.36 ns.
set eco_skew_trigger 1.0
set eco_skew_target 0.125
set eco_skew_room 0.02
set eco_trim_margin 0.3
