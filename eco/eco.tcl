source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/clock.tcl
source $flow_dir/memory_clock.tcl
source [file join [file dirname [info script]] config.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banned_cells [lmap {cell allowed} $swap_cells { set cell }]
set_dont_use $banned_cells
set_routing_layers -signal [join $signal_layers($level) -]
lassign $signal_layers($level) lowest highest

proc report_paths {label} {
    foreach corner $::corners {
        report_checks -path_delay max -group_path_count 5 -digits 3 -scene $corner > $::out_dir/eco_$label.$corner.setup.rpt
        report_checks -path_delay min -group_path_count 5 -digits 3 -scene $corner > $::out_dir/eco_$label.$corner.hold.rpt
    }
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc count_banned {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned_cells} {
            incr count
        }
    }
    return $count
}

# START ON THE UPDATED KIT
extract_wires
report_slack eco_start extracted
report_paths start
puts "ECO banned instances at the start [count_banned]"

# SNAPSHOT
# Each instance's master and place, and each net's pins, so that the moved,
# resized and rewired ones can be found after the edits.
remove_fillers
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { pin_name $iterm }]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# SWAPS IN PLACE
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $swap_cells $master]} {
        replace_cell [$inst getName] [dict get $swap_cells $master]
        incr swapped
    }
}
puts "ECO swapped $swapped banned instances"
report_slack eco_swapped extracted
report_paths swapped

# MEMORY BRANCH
# At the fast corner the memories are clocked early by less than their input
# hold time, and the hold cells on their write data were delay cells. A memory
# with inputs short of hold is clocked earlier by taking out the trim buffer
# ahead of its leaf, where its slow corner earliness leaves room in the window.
set memory_pins [find_memory_pins]
set retrimmed 0
if {$memory_retrim && [llength $memory_pins]} {
    foreach corner $corners {
        set register_latency($corner) [mean_clock_arrival clk $corner]
    }
    report_memory_clocks eco_start
    foreach clock_pin $memory_pins {
        set memory [$clock_pin getInst]
        set worst 1.0
        set inputs 0
        foreach iterm [$memory getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins [pin_name $iterm]] slack_min]
            if {$slack < 0.0} {
                incr inputs
            }
            set worst [expr {min($worst, $slack)}]
        }
        if {$inputs == 0} continue
        set early [earliness $clock_pin slow]
        set room [expr {$memory_window_high - $memory_window_guard - $early - $memory_trim_delay}]
        set driver [driver_of [[[driver_of $clock_pin] getInst] findITerm A]]
        set trimmed [expr {$driver ne "NULL" && [string match memory_clock_trim* [[$driver getInst] getName]]}]
        puts [format "ECO memory %s %d inputs short of hold, worst %.3f ns, %.3f ns early at slow, room %.3f ns, trim buffer %s" \
            [$memory getName] $inputs $worst $early $room [expr {$trimmed ? "ahead of its leaf" : "none"}]]
        if {$room < 0.0 || !$trimmed} continue
        remove_trim [$driver getInst]
        incr retrimmed
    }
    puts "ECO memory branch: $retrimmed memories clocked one trim buffer earlier"
    if {$retrimmed} {
        report_memory_clocks eco_retrimmed
        report_slack eco_retrimmed extracted
    }
}

# REPAIR
# Hold without delay cells, then setup, slew and capacitance under the updated
# layer capacitance. Timing is repaired only where setup fails or hold comes
# within the floor of failing, since the repair also pads paths that pass.
proc timing_failing {} {
    expr {[sta::worst_slack -min] < $::eco_hold_floor || [sta::worst_slack -max] < 0.0}
}
if {[timing_failing]} {
    repair_timing -setup -hold -hold_margin $eco_hold_margin -skip_pin_swap
}
repair_design -cap_margin $eco_electrical_margin -slew_margin $eco_electrical_margin
report_slack eco_repaired extracted

# LEGALIZE
# Only new and resized cells move; the others are locked meanwhile.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "ECO legalized with [llength $locked] cells locked"
}
legalize

# CHANGED NETS
# Each net on a new, resized or moved cell, or whose pins changed, loses its
# wires and is routed again.
proc reroute_changed {} {
    set changed [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]
            && [dict get $::start_place $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    set destroyed 0
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO [dict size $changed] nets changed, $destroyed wires taken out"
}
reroute_changed
global_route -end_incremental
detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1

# ANTENNAS
proc mend_antennas {} {
    set violations [check_antennas -report_file $::out_dir/9_antenna.rpt]
    if {$violations > 0} {
        global_route -start_incremental
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        legalize
        reroute_changed
        global_route -end_incremental
        detailed_route -output_drc $::out_dir/9_route_drc.rpt -bottom_routing_layer $::lowest -top_routing_layer $::highest -verbose 1
        set violations [check_antennas -report_file $::out_dir/9_antenna.rpt]
    }
    puts "ECO antenna violations $violations"
}
mend_antennas

# FURTHER ROUNDS ON EXTRACTED WIRES
extract_wires
report_slack eco_routed extracted
for {set round 1} {$round < $eco_repair_rounds} {incr round} {
    set failing [timing_failing]
    set electrical [electrical_violations]
    puts "ECO round $round failing slack $failing, slew, capacitance and fanout violations $electrical"
    if {!$failing && $electrical == 0} break
    global_route -start_incremental
    if {$failing} {
        repair_timing -setup -hold -hold_margin $eco_hold_margin -skip_pin_swap
    }
    repair_design -cap_margin $eco_electrical_margin -slew_margin $eco_electrical_margin
    legalize
    reroute_changed
    global_route -end_incremental
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    mend_antennas
    extract_wires
    report_slack eco_routed_$round extracted
}
puts "ECO slew, capacitance and fanout violations at the end [electrical_violations]"
puts "ECO banned instances at the end [count_banned]"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_wires
report_slack eco_final extracted
report_paths final
foreach corner $corners {
    file copy -force $out_dir/eco_final.$corner.setup.rpt $out_dir/final.$corner.setup.rpt
    file copy -force $out_dir/eco_final.$corner.hold.rpt $out_dir/final.$corner.hold.rpt
}
write_figures final extracted
