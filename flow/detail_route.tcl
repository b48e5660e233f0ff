source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl

set_routing_layers -signal [join $signal_layers($level) -]
lassign $signal_layers($level) lowest highest

# ROUTE
# The global routes are rebuilt from the saved database, with the same capacity,
# before the detailed route.
source $flow_dir/route_capacity.tcl
global_route -verbose
detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1

# ANTENNAS
set violations [check_antennas -report_file $out_dir/9_antenna.rpt]
if {$violations > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    set violations [check_antennas -report_file $out_dir/9_antenna.rpt]
}
puts "ROUTE antenna violations $violations"

save_stage 9_detail_route global_routing
