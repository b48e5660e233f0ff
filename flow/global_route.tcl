source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers($level) -]

source $flow_dir/diodes.tcl
place_diodes

source $flow_dir/route_capacity.tcl

# ROUTE
global_route -congestion_report_file $out_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global_route global_routing

# REPAIR
# Only where the routes moved timing past its margins; the routes of the cells
# that moved are then redone.
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0} {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $route_hold_margin -skip_pin_swap {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/8_congestion.rpt
    estimate_parasitics -global_routing
    report_slack global_route_repaired global_routing
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/8_global_route.setup.rpt

save_stage 8_global_route global_routing
