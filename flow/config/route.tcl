# GLOBAL ROUTING CAPACITY
# Rows lose tracks to pin access: Metal2 most, Metal3 less, the upper layers
# little. The slice's channels beside the macros hold no cells and keep the upper
# layers' share on Metal2 and Metal3 too. The top's rows are 40% used and its
# band carries every slice's register and peak wires east and west, so its rows
# lose less.
set row_adjustment(cse_slice,Metal2) 0.65
set row_adjustment(cse_slice,Metal3) 0.5
set row_adjustment(uvira_cse,Metal2) 0.5
set row_adjustment(uvira_cse,Metal3) 0.3
set wire_only_adjustment 0.15

# REPAIR ON GLOBAL ROUTES
set route_hold_margin 0.0

# REPAIR ON EXTRACTED WIRES
# Each corner is timed as sign-off extracts it, so the repair aims at small
# margins, as the kit-update ECO did.
set route_repair_rounds 2
set route_hold_floor 0.02
set route_setup_margin 0.05
set route_electrical_margin 10

# RECORD OUTPUTS
# On release 1.1's first layouts the flat check read rec_data[36]'s hold at
# the fast corner 0.104 ns below this stage's own session (+0.007 against
# +0.111 ns). Its reference register is one of the slices', clocked later than
# the top's mean, and shares less of the launching register's tree, so less
# pessimism comes back. The margin keeps 0.02 ns flat with room for the ECOs.
# A buffer of the smallest drive ahead of the output buffer adds about 0.04
# ns there.
set output_hold_ports {rec_valid rec_last rec_data[*]}
set output_hold_margin 0.2
set output_hold_cell sg13g2_buf_1
set output_hold_step 0.04
set output_hold_rounds 3

# ANTENNAS
# Diodes beside the slices' and memories' inputs and the gates behind them
# (flow/diodes.tcl); the router's repair after detailed routing takes the rest.
# A memory input's diode goes to a free site within the reach of its pin. After
# the last repair, a pin or gate whose net has no diode within the mend reach of
# it gets one (Manhattan distance).
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set memory_diode_reach 24.0
set diode_mend_reach 60.0

# DETAILED ROUTING
set route_drc_limit 0

# FILL
# Plain fill only: decap cells beside wires break Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
