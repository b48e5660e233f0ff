# STANDARD-CELL AREA
# Utilization counts cells with scan, tree and repair cells over the rows left
# beside the macros and their halos. Tree and repair cells come after placement,
# so the rows are sized for the netlist with scan plus this allowance, which the
# routed slice measured (10% from the scan netlist to the final cells).
set utilization_target 0.66

# A final slice's cells may fill at most 66.5% of its rows.
set utilization_limit 0.665
set growth_allowance 0.10
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SLICE OUTLINE
# The macros span the slice; a channel on each side carries the north-south wires.
# About 480 nets cross each macro pair, where the plan counted 250, and channels
# of 180 tracks a layer carry them with room at global routing. Where the cells
# need more rows than the bands give at the macros' own width, the slice widens
# and strips of rows stand beside the macros outside the channels.
set channel_width 86.40
set pin_halo 4.0
set macro_halo_x $channel_width
set min_band_rows 20

# Every channel wire fans out where the channel meets a band: the first rows of
# the band in front of each channel stay free of cells. With 24 um the wires
# that turn out of the west channel into the accumulator band filled the
# mouth's east-west tracks and the band's first north-south tracks.
set mouth_clearance 36.0

# Beside each mouth the band's first rows stay free of cells, and in front of
# each macro's pin edge the first rows too. The legalizer keeps cells out of any
# placement blockage, also one that only limits density, while global placement
# spreads cells into such a limit and the legalizer then packs them into the
# rows around. So the free rows are drawn whole, as deep as the share that is
# to stay free: 60% of 60 um at a corner, 40% of 30 um at a pin edge.
set corner_width 72.0
set corner_depth 36.0
set pin_edge_depth 12.0

# SLICE BANDS
# Cells are counted into bands by instance name, read without brackets and escapes.
# Only registers keep their names, so the shares follow the registers' area.
# The peak search is placed by its stream pins on the north edge, in lane 1's
# band (three quarters of its registers in the layout of commit 90ba97d).
set band_patterns(lane0) {*lane0.* u_front.* u_capture.g_slot[0-3].*}
set band_patterns(accumulator) {u_acc.u_pipe* u_acc.gen_lane* u_acc.u_clear* u_acc.u_arbiter* u_acc.u_bank*
    u_acc.sat* u_acc.frame* u_acc.phase* u_ctrl.* u_regs.*}
set band_patterns(lane1) {*lane1.* u_capture.g_slot[4-7].* u_acc.u_peak*}
set band_default_share(lane0) 0.45
set band_default_share(accumulator) 0.15
set band_default_share(lane1) 0.40

# SLICE PINS
# Only the channel ends reach the slice edges. Streams enter at the south,
# everything else leaves at the north; the floorplan check holds the pin set to
# these sides.
set pin_groups(south_west) {in_*}
set pin_groups(north_west) {clk rst_n cfg_* scan_* test_mode}
set pin_groups(north_east) {pk_* tap_*}

# POWER STRAP PITCH
# The slices' TopMetal1 straps repeat at about this pitch, and slices stand a whole
# number of pitches apart, so the top's straps land on every slice's pins.
set strap_pitch_target 87.12
set slice_channel_least 10.08

# FROZEN OUTLINES
# Both outlines were frozen with the RTL at commit ca8c68b, and the
# specification's limits hold their die areas.
set frozen_outline(cse_slice) {958.08 1995.84}
set frozen_outline(uvira_cse) {3872.64 2422.98}

# TOP OUTLINE
set aspect_min 1.5
set aspect_max 1.6
set port_strip_rows 8
set top_pin_halo 4.0
set top_macro_gap 20.16
