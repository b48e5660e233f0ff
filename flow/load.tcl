set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
set out_dir [file normalize $::env(FLOW_OUT)]
set partition_dir [file normalize $::env(PARTITION_OUT)]
source $flow_dir/config/common.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# A session for one view loads its corner alone.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
    if {$level ne $partition && [file exists $partition_dir/$partition.$corner.lib]} {
        read_liberty -corner $corner $partition_dir/$partition.$corner.lib
    }
}

# DESIGN
set input $::env(INPUT)
if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$level ne $partition} {
        read_lef $partition_dir/$partition.lef
    }
    read_verilog $input
    link_design $level
} else {
    read_db $input
}

# CONSTRAINTS
# Views for the top leave out the port drivers, which the timing model would
# otherwise count into every arc.
set ::scan_controls_free 1
set ::no_port_drivers [info exists ::env(VIEW)]
read_sdc $flow_dir/sdc/${level}_func.sdc
source $wire_rc_file
set_dont_use $dont_use_cells

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
}

proc report_slack {label} {
    estimate_parasitics -placement
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "TIMING %s wns %.3f tns %.3f hold %.3f" $label $wns $tns $hold]
}
