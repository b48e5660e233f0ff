source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/ties.tcl

set_routing_layers -signal [join $signal_layers($level) -]

# PLACEMENT
# The tie nets stay out of the placement's buffering; they get grouped tie cells
# once the loads are placed.
set ties [lmap net [tie_nets] { get_nets [$net getName] }]
set_dont_touch $ties
global_placement -density $place_density($level) -routability_target_rc_metric $routability_target($level) {*}$place_options
unset_dont_touch $ties
report_slack global_place

save_stage 4_global_place
