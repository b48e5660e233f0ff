source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers($level) -]

# SLICE DIODES
# One beside each slice input, and one beside each gate input that a slice
# output drives, each joined to its net.
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::antenna_master "slice_diode_$::diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}
if {$level ne $partition} {
    set antenna_master [[ord::get_db] findMaster $antenna_cell]
    set diodes 0
    set gate_diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set slice_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set outside [expr {[$box yCenter] > [$slice_box yCenter] ? [$slice_box yMax] + 6 * $dbu : [$slice_box yMin] - 6 * $dbu}]
            if {[$iterm isInputSignal]} {
                add_diode $net [$box xCenter] $outside
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set load_box [$load getBBox]
                add_diode $net [$load_box xCenter] [$load_box yCenter]
                incr gate_diodes
            }
        }
    }
    global_connect
    detailed_placement
    puts "ROUTE $diodes diodes beside slice inputs and the $gate_diodes gate inputs that slice outputs drive"
}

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
