source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/place.tcl

set_routing_layers -signal [join $signal_layers($level) -]
global_placement -density $place_density($level) {*}$place_options
report_slack global_place

save_stage 4_global_place
