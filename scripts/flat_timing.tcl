source flow/config/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
# The cells and memories of one corner; every level comes from its netlist.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}

# DESIGN
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# Each copy of the block gets the block's own file under its instance.
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
}
report_parasitic_annotation -report_unannotated

# CONSTRAINTS
# Routed levels carry their clock trees; a dry run on placed levels has none,
# and its clocks stay ideal.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SLACK
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock > $::env(REPORT_DIR)/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORT_DIR)/$mode.$corner.hold.rpt
puts [format "FLAT_TIMING %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner $setup $total $hold]

# OUTPUT PORTS
# Each output's budget counts from the mean clock arrival of every register
# here, the slices' included, which the top's own sign-off can't see.
set outputs {}
foreach port [all_outputs] {
    set path [find_timing_paths -path_delay min -to $port]
    if {$path ne ""} {
        lappend outputs [list [get_property $path slack] [get_full_name $port]]
    }
}
if {![llength $outputs]} {
    error "no output port has a hold path"
}
lassign [lindex [lsort -real -index 0 $outputs] 0] port_hold port
puts [format "FLAT_OUTPUTS %s %s hold_wns %.3f port %s" $mode $corner $port_hold $port]

# RECORD OUTPUTS
# The record stream's hold margin is judged apart (design review R5.2).
set records [lsearch -all -inline -glob -index 1 $outputs rec_*]
if {[llength $records]} {
    lassign [lindex [lsort -real -index 0 $records] 0] record_hold record_port
    puts [format "FLAT_RECORDS %s %s hold_wns %.3f port %s" $mode $corner $record_hold $record_port]
}
