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

# REGISTER TREE ON EXTRACTED WIRES
# Branches that the routed wires left early are trimmed towards the latest
# register, and the trim buffers are routed; further rounds take what the
# first left. The tree is judged on the slow corner's copy of the extraction,
# as sign-off reads it. A trim's delay is mostly its cell's and a long
# branch's mostly its wires', so a tree evened on the nominal copy does not
# stay even on heavier wires: from the nominal copy to sign-off's slow
# parasitics, release 1.1's slice registers moved 0.055 to 0.179 ns later and
# the top's 0.14 to 0.23 ns, which spread them to 0.178 and 0.195 ns.
# At the top the registers' latest is kept no lower than a floor, set from
# the slices' registers' mean flat, so that the top's registers' mean lies
# the lead after the slices'. The cells that feed the slices' clock pins take
# no trim.
source $flow_dir/config/clock.tcl
source $flow_dir/memory_clock.tcl
source $flow_dir/clock_balance.tcl
extract_wires
set balance_route {
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    extract_wires
}
if {$level ne $partition} {
    block_slice_feed
}
foreach clock_port $balanced_clocks {
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set floor 0
        if {$level ne $partition} {
            set slices [slice_register_mean]
            set floor [expr {$slices + $slice_mean_lead + $balance_window / 2}]
            puts [format "CLOCK slices' registers' mean %.3f ns flat, floor %.3f ns" $slices $floor]
        }
        set before [balance_trims]
        global_route -start_incremental
        set edits [balance_register_clocks $clock_port $balance_window $balance_trim_delay $floor]
        detailed_placement
        global_route -end_incremental
        puts "CLOCK $clock_port round $round: $edits trim buffers"
        if {!$edits} break
        eval $balance_route
        mend_overshoots [lmap name [balance_trims] { if {$name in $before} continue; set name }] $balance_latest $balance_route
    }
}

# SLICE CLOCK PINS
# Where the top's registers come later than the floor asks, the slices' clock
# pins get as many trim buffers as bring the slices' mean the lead before the
# top's; the flat clock check measures the result.
if {$level ne $partition} {
    set slices [slice_register_mean]
    set top [mean_clock_arrival clk slow]
    set count [expr {max(0, int(round(($top - $slice_mean_lead - $slices) / $slice_clock_trim_delay)))}]
    puts [format "CLOCK top registers' mean %.3f ns, slices' %.3f ns flat: %d trim buffers at each slice clock pin" $top $slices $count]
}
if {$level ne $partition && $count > 0} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    global_route -start_incremental
    foreach pin [slice_clock_pins] {
        set box [$pin getBBox]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $slice_clock_trim_cell -load_pins [list [pin_name $pin]] \
                -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                -buffer_name slice_clock_trim -net_name slice_clock_trim
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    extract_wires
    puts [format "CLOCK slices' registers' mean %.3f ns flat after the trims" [slice_register_mean]]
}

# MEMORY CLOCKS ON EXTRACTED WIRES
# The tree stage trims the memory branch on placement estimates, and the
# branch's long routed wires move the memories by up to 0.15 ns. On the slow
# copy of the extraction each memory outside a narrower window is trimmed
# again and the changed nets are routed; further rounds take what the first
# left.
set memory_pins [find_memory_pins]
if {[llength $memory_pins]} {
    extract_wires
    for {set round 0} {$round < $memory_route_rounds} {incr round} {
        foreach corner $corners {
            set register_latency($corner) [mean_clock_arrival clk $corner]
        }
        report_memory_clocks routed
        global_route -start_incremental
        set edits [retrim_memory_clocks $memory_route_tolerance $memory_trim_delay]
        detailed_placement
        global_route -end_incremental
        puts "CLOCK round $round: $edits trim edits"
        if {!$edits} break
        detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
        extract_wires
    }
    report_memory_clocks retrimmed
}

# RECORD OUTPUT HOLD
# The flat check times the record stream against the mean clock arrival of
# every register, the slices' included, which this session can't see. Each
# record output short of the margin here gets buffers ahead of its output
# buffer, as many as the step delay says, and a further round takes what the
# routed wires left.
proc pad_output_hold {} {
    set edits 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach port [get_ports $::output_hold_ports] {
        if {[get_property $port direction] ne "output"} continue
        set path [find_timing_paths -path_delay min -to $port]
        if {$path eq ""} {
            error "RECORD no hold path to [get_full_name $port]"
        }
        set slack [get_property $path slack]
        if {$slack >= $::output_hold_margin} continue
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input ""
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend input [pin_name $iterm]
                }
            }
        }
        if {[llength $input] != 1} {
            error "RECORD [get_full_name $port] is not driven by a one-input buffer"
        }
        lassign [$driver getLocation] x y
        set count [expr {int(ceil(($::output_hold_margin - $slack) / $::output_hold_step))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::output_hold_cell -load_pins $input \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name output_hold -net_name output_hold
        }
        puts [format "RECORD %s hold %.3f ns, %d buffers" [get_full_name $port] $slack $count]
        incr edits $count
    }
    return $edits
}
if {$level eq $top_level} {
    extract_wires
    for {set round 0} {$round < $output_hold_rounds} {incr round} {
        global_route -start_incremental
        set edits [pad_output_hold]
        detailed_placement
        global_route -end_incremental
        puts "RECORD round $round: $edits hold buffers"
        if {!$edits} break
        detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
        extract_wires
    }
}

# REPAIR ON EXTRACTED WIRES
# The routed clock moves the memories' early branch against the registers, so
# hold is judged again on extracted wires and repaired where it fails. A hold
# buffer that lands far from its load can break a slew limit, which the
# electrical repair then mends. Timing repair runs only where setup or hold
# comes within its margin or floor, since a hold repair pads every path below
# its margin. Sign-off's extraction reads more capacitance than the flow's at
# the slow corner: the slice's worst path was 0.21 ns shorter of setup there,
# and a memory input at the top 0.003 ns shorter of hold. The first round always
# repairs slew and capacitance with a margin, because sign-off's extraction
# reads more capacitance than the flow's (a slice output at the top read 309.5
# fF against its 300 fF limit at sign-off and passed here). The new cells are
# routed in place, and a second round takes what the first left.
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
extract_wires
report_slack detail_route extracted
for {set round 0} {$round < $route_repair_rounds} {incr round} {
    set failing [expr {[sta::worst_slack -min] < $route_hold_floor || [sta::worst_slack -max] < $route_setup_margin}]
    set electrical [electrical_violations]
    puts "ROUTE failing slack $failing, slew, capacitance and fanout violations $electrical"
    if {$round > 0 && !$failing && $electrical == 0} break
    global_route -start_incremental
    if {$failing} {
        repair_timing -setup -setup_margin $route_setup_margin -hold -hold_margin $route_hold_floor -skip_pin_swap {*}$hold_repair_options
    }
    repair_design -cap_margin $route_electrical_margin -slew_margin $route_electrical_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    set violations [check_antennas -report_file $out_dir/9_antenna.rpt]
    puts "ROUTE antenna violations after repair $violations"
    extract_wires
    report_slack detail_route_repaired extracted
}

# DIODES AFTER THE REPAIRS
# The repairs' buffers can leave a pin or gate without its diode (flow/diodes.tcl);
# the missing ones are added and routed in place, and the antennas checked again.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow_dir/diodes.tcl
global_route -start_incremental
set mended [mend_diodes]
global_route -end_incremental
if {$mended > 0} {
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    set violations [check_antennas -report_file $out_dir/9_antenna.rpt]
    if {$violations > 0} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
        set violations [check_antennas -report_file $out_dir/9_antenna.rpt]
    }
    puts "ROUTE antenna violations after the mended diodes $violations"
    extract_wires
    report_slack detail_route_diodes extracted
}
puts "ROUTE slew, capacitance and fanout violations at the end [electrical_violations]"
foreach clock_port $balanced_clocks {
    report_register_spread $clock_port "at the end,"
}

save_stage 9_detail_route extracted
