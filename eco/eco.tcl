source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/clock.tcl
source $flow_dir/memory_clock.tcl
source $flow_dir/clock_balance.tcl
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

# An instance by the timer's name, whose brackets the database escapes.
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# The clock network's cells, registers and memories by name: every load of a
# clock port's net, and through each buffer, inverter and clock gate the loads
# of its output.
proc clock_instances {} {
    set found [dict create]
    set nets {}
    foreach port {clk hclk} {
        set bterm [$::block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            if {[passes_clock $inst]} {
                set output [clock_cell_output $inst]
                if {$output ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Each register's clock arrival at the slow corner, midway between early and
# late as the clock check reads it.
proc register_arrivals {} {
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set name [get_full_name $pin]
        lappend times [list [clock_arrival $name slow] $name]
    }
    lsort -real -index 0 $times
}

proc report_register_skew {label} {
    set times [register_arrivals]
    set first [lindex $times 0 0]
    set last [lindex $times end 0]
    set ::register_skew [expr {$last - $first}]
    puts [format "CLOCK %s registers from %.3f to %.3f ns at slow, skew %.3f ns, latest %s" $label \
        $first $last [expr {$last - $first}] [lindex $times end 1]]
    set bins [dict create]
    foreach entry $times {
        dict incr bins [expr {int(([lindex $entry 0] - $first) / 0.01)}]
    }
    puts "CLOCK $label registers by 10 ps from the earliest: [lmap bin [lsort -integer [dict keys $bins]] { format %d:%d $bin [dict get $bins $bin] }]"
    foreach entry [concat [lrange $times 0 5] [lrange $times end-5 end]] {
        lassign $entry time name
        set inst [db_inst [file dirname $name]]
        set leaf [[driver_of [$inst findITerm CLK]] getInst]
        set capture 1.0
        foreach input [get_pins -quiet [file dirname $name]/D] {
            set capture [get_property $input slack_max]
        }
        set launch 1.0
        foreach output [get_pins -of_objects [get_cells [file dirname $name]] -filter "direction == output"] {
            set launch [expr {min($launch, [get_property $output slack_max])}]
        }
        puts [format "CLOCK %s register %.3f %s leaf %s %s capture %.3f launch %.3f" $label $time $name \
            [$leaf getName] [[$leaf getMaster] getName] $capture $launch]
    }
}
# START ON THE UPDATED KIT
extract_wires
report_slack eco_start extracted
report_paths start
puts "ECO banned instances at the start [count_banned]"

# SNAPSHOT
# Each instance's master and place, and each net's pins, so that the moved,
# resized and rewired ones can be found after the edits; taken again after
# each route.
remove_fillers
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { pin_name $iterm }]
}
proc take_snapshot {} {
    set ::start_master [dict create]
    set ::start_place [dict create]
    foreach inst [$::block getInsts] {
        dict set ::start_master [$inst getName] [[$inst getMaster] getName]
        dict set ::start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::start_pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set ::start_pins [$net getName] [net_pins $net]
    }
}
take_snapshot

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
# The window is judged on the slow copy of the extraction, as the clock check
# reads it.
set memory_pins [find_memory_pins]
set retrimmed 0
if {[llength $memory_pins]} {
    foreach corner $corners {
        set register_latency($corner) [mean_clock_arrival clk $corner]
    }
    report_memory_clocks eco_start
    report_register_skew eco_start
}
if {$memory_retrim && [llength $memory_pins]} {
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
        set leaf [[driver_of $clock_pin] getInst]
        set driver [driver_of [$leaf findITerm A]]
        set trimmed [expr {$driver ne "NULL" && [string match memory_clock_trim* [[$driver getInst] getName]]}]
        set room -1.0
        if {$trimmed} {
            set trim_delay [expr {[clock_arrival "[$leaf getName]/A" slow] - [clock_arrival "[[$driver getInst] getName]/A" slow]}]
            set room [expr {$memory_window_high - $memory_window_guard - $early - $trim_delay}]
        }
        puts [format "ECO memory %s %d inputs short of hold, worst %.3f ns, %.3f ns early at slow, room %.3f ns, trim buffer %s" \
            [$memory getName] $inputs $worst $early $room [expr {$trimmed ? "ahead of its leaf" : "none"}]]
        if {$room < 0.0 || !$trimmed} continue
        remove_trim [$driver getInst]
        incr retrimmed
    }
    puts "ECO memory branch: $retrimmed memories clocked one trim buffer earlier"
}

# The added capacitance slows the long register tree more than the memory
# branch, and took the top's peak list memory to 0.928 ns early where the
# window ends at 0.9. A memory past the window gets a trim buffer by its leaf.
foreach clock_pin $memory_pins {
    set early [earliness $clock_pin slow]
    if {$early <= $memory_window_high - $memory_window_guard} continue
    set leaf [[driver_of $clock_pin] getInst]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell $memory_delay_cell -load_pins [list "[$leaf getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name memory_clock_trim -net_name memory_clock_trim
    incr retrimmed
    puts [format "ECO memory %s %.3f ns early at slow, one trim buffer added" [[$clock_pin getInst] getName] $early]
}
if {[llength $memory_pins]} {
    if {$retrimmed} {
        report_memory_clocks eco_retrimmed
    }
    report_slack eco_retrimmed extracted
}

# REPAIR
# Slew and capacitance under the updated layer capacitance, then hold without
# delay cells and setup. Timing is repaired only where setup fails or hold
# comes within the floor of failing, since the repair also pads paths that
# pass.
proc setup_failing {} {
    expr {[sta::worst_slack -max] < $::eco_setup_floor}
}
proc hold_failing {} {
    expr {[sta::worst_slack -min] < $::eco_hold_floor}
}

# REGISTER SPREAD
# The register spread is judged on the slow copy of the extraction, as the
# clock check reads it. A leaf buffer one drive stronger moved its registers 0.035 ns
# earlier on the old wires, but its input net was routed again with it, and
# the next extraction put them 0.05 ns later than before and moved the
# neighbouring leaves too. A trim buffer by a leaf moved its registers by 0.13
# ns before routing and more after, past the latest register, and rounds of
# them ran the spread away to 0.7 ns. Registers moved one by one to a nearby
# leaf left their leaf's others earlier and ended the slice at 0.173 ns.
proc register_margin {pin} {
    set margin 1.0
    foreach other [get_pins -of_objects [get_cells -of_objects [get_pins $pin]]] {
        if {[get_property $other direction] ni {input output} || [llength [get_property $other clocks]]} continue
        set slack [get_property $other slack_max]
        if {[string is double -strict $slack]} {
            set margin [expr {min($margin, $slack)}]
        }
    }
    return $margin
}

proc leaf_of {pin} {
    set inst [db_inst [file dirname $pin]]
    [driver_of [$inst findITerm [file tail $pin]]] getInst
}

# Instead a leaf whose registers come more than the target before the latest
# one gets an extra load on its output net: a buffer's or inverter's input
# with nothing on its output, which slows the leaf by about 0.012 to 0.05 ns
# without a new stage, as far as the room before the latest register allows.
# Only the leaf net is routed again. A leaf at the fanout limit is left as it
# is, and so is one whose registers' paths lack the margin.
set leaf_loads {sg13g2_buf_8 0.012 sg13g2_buf_16 0.025 sg13g2_inv_16 0.05}
set leaf_load_count 0
proc load_early_leaves {label} {
    set times [register_arrivals]
    set first [lindex $times 0 0]
    set last [lindex $times end 0]
    if {$last - $first <= $::eco_skew_trigger} {
        return 0
    }
    set lower [expr {$last - $::eco_skew_target}]
    set span [dict create]
    set pins_of [dict create]
    foreach entry $times {
        lassign $entry time pin
        set leaf [[leaf_of $pin] getName]
        dict lappend pins_of $leaf $pin
        if {![dict exists $span $leaf]} {
            dict set span $leaf [list $time $time]
        }
        dict set span $leaf [list [lindex [dict get $span $leaf] 0] $time]
    }
    set added 0
    set left 0
    dict for {leaf range} $span {
        lassign $range low high
        if {$low >= $lower} continue
        set inst [$::block findInst $leaf]
        set net [[clock_cell_output $inst] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set margin [tcl::mathfunc::min {*}[lmap pin [dict get $pins_of $leaf] { register_margin $pin }]]
        set cell ""
        foreach {master delay} $::leaf_loads {
            if {$high + $delay > $last - $::eco_skew_room} break
            set cell $master
            if {$low + $delay >= $lower} break
        }
        if {$loads >= $::clock_fanout_limit || $margin < $::eco_trim_margin || $cell eq ""} {
            incr left
            continue
        }
        set load [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] eco_leaf_load_[incr ::leaf_load_count]]
        $load setLocation {*}[$inst getLocation]
        $load setPlacementStatus PLACED
        [$load findITerm A] connect $net
        puts [format "CLOCK %s load %s on %s, %d registers from %.3f to %.3f ns" $label $cell $leaf $loads $low $high]
        incr added
    }
    set times [register_arrivals]
    puts [format "CLOCK %s %d leaves loaded, %d left, registers from %.3f to %.3f ns, skew %.3f ns on the old wires" $label $added $left \
        [lindex $times 0 0] [lindex $times end 0] [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
    return $added
}

# SETUP BY CLOCK
# A register that misses setup is clocked later by a trim buffer ahead of its
# clock pin, where the paths that it launches keep the trim's delay and the
# target to spare and the register stays within the clock check's skew of the
# earliest one; the registers of one leaf share the buffer. Its new wires are
# short, where a sized cell moves and its nets are routed anew. Without the
# skew bound, trims stacked on one register took the slice's skew to 0.583 ns.
proc earliest_register_arrival {} {
    set earliest 1e9
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set earliest [expr {min($earliest, [clock_arrival [get_full_name $pin] slow])}]
    }
    return $earliest
}

proc trim_late_registers {} {
    set groups [dict create]
    set location [dict create]
    set latest [expr {[earliest_register_arrival] + $::eco_skew_limit - $::eco_skew_guard}]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::eco_setup_target -sort_by_slack] {
        set data_pin [lindex [[$end path] pins] 0]
        set inst [get_cells -of_objects $data_pin]
        set name [get_full_name $inst]
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} continue
        set launch 1.0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set launch [expr {min($launch, [get_property $output slack_max])}]
        }
        if {$launch < $::eco_trim_delay + $::eco_setup_target} continue
        if {[clock_arrival $name/CLK slow] + $::eco_trim_delay > $latest} continue
        set leaf [[driver_of [[db_inst $name] findITerm CLK]] getInst]
        dict lappend groups [$leaf getName] $name/CLK
        dict set location [$leaf getName] [location_of [db_inst $name]]
    }
    set trims 0
    dict for {leaf pins} $groups {
        insert_buffer -buffer_cell $::balance_trim_cell -load_pins [lsort -unique $pins] \
            -location [dict get $location $leaf] -buffer_name eco_clock_trim -net_name eco_clock_trim
        puts "ECO clock trim on [llength [lsort -unique $pins]] registers of $leaf"
        incr trims
    }
    return $trims
}

# SETUP BY SIZING
# The repair takes back every sizing step it tries on the slice's multiply,
# and each try takes the wires off the nets it touched. Instead each cell on
# each path below the target is tried one drive stronger, and kept where the
# worst slack stays and the path's own slack improves. Paths short of the
# target but not the worst are mended too, since the changed nets' new routes
# move slack by up to 0.15 ns either way: mending the worst path alone left
# release 1.1's slice between -0.2 and +0.03 ns from one round to the next.
# The path's pins run back through the launch clock's tree, and a stronger
# tree buffer clocks its whole branch earlier: allowed, twelve of them took
# the slice's register skew from 0.135 to 0.200 ns against the clock check's
# 0.15, so they are left alone, and so are the registers, whose stronger
# drives load their leaves.
set sized_cells {}
proc stronger_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $drive} continue
        set cell [lindex [get_lib_cells -quiet */${family}_$next] 0]
        if {$cell ne "" && ![get_property $cell dont_use]} {
            return ${family}_$next
        }
    }
    return ""
}

proc timing_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

proc size_worst_paths {rounds} {
    set sized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set wns [sta::worst_slack -max]
        set tns [sta::total_negative_slack -max]
        if {$wns >= $::eco_setup_target} break
        set work {}
        foreach end [find_timing_paths -path_delay max -group_path_count $::eco_sizing_paths -endpoint_path_count 1 \
                -slack_max $::eco_setup_target -sort_by_slack] {
            set pins [[$end path] pins]
            set outputs {}
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} continue
                set cell [db_inst [get_full_name [get_cells -of_objects $pin]]]
                if {[dict exists $::clock_cells [$cell getName]]} continue
                lappend outputs [get_full_name $pin]
            }
            lappend work [get_full_name [lindex $pins 0]] $outputs
        }
        set kept 0
        foreach {endpoint outputs} $work {
            set end_pin [timing_pin $endpoint]
            foreach output $outputs {
                set inst [get_cells -of_objects [get_pins $output]]
                set master [get_property $inst ref_name]
                set stronger [stronger_cell $master]
                if {$stronger eq ""} continue
                set slack [get_property $end_pin slack_max]
                replace_cell $inst $stronger
                set new_wns [sta::worst_slack -max]
                set new_tns [sta::total_negative_slack -max]
                set new_slack [get_property $end_pin slack_max]
                if {$new_wns > $wns - 0.0001 && ($new_wns > $wns + 0.0005 || $new_slack > $slack + 0.0005)} {
                    set wns $new_wns
                    set tns $new_tns
                    lappend ::sized_cells [get_full_name $inst]
                    incr kept
                } else {
                    replace_cell $inst $master
                }
            }
        }
        incr sized $kept
        puts [format "ECO sizing round %d: %d cells one drive stronger on %d paths, wns %.3f tns %.3f" \
            $round $kept [expr {[llength $work] / 2}] $wns $tns]
        if {!$kept} break
    }
    return $sized
}

# SPLIT NETS
# A gate without a stronger cell that drives a long net stays slow however
# the path around it is sized: on a trial ECO'd slice a two-drive AND-OR gate
# drove 0.33 pF to two loads about 450 um away, while the failing path's own
# load stood 70 um from it, and the slice ended 0.030 ns short of setup on the
# flow's extraction, which its views then carried to the top. Where sizing
# leaves a path below the floor, a net of such a gate on it that spans more
# than the reach has its other loads moved behind one strong buffer beside
# the gate, which drives them faster than the gate did. Each net is split
# once, and no split buffer is split again. The layout program's setup
# repair, tried instead, also changed the clock tree and took the slice's
# register skew from 0.137 to 0.243 ns.
set split_nets {}
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A path's pins run from its end back to its start.
proc split_long_nets {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set split 0
    foreach end [find_timing_paths -path_delay max -group_path_count $::eco_sizing_paths -endpoint_path_count 1 \
            -slack_max $::eco_setup_floor -sort_by_slack] {
        set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
        for {set at 1} {$at < [llength $pins]} {incr at} {
            set name [lindex $pins $at]
            set inst [db_inst [file dirname $name]]
            if {$inst eq "NULL" || [dict exists $::clock_cells [$inst getName]]} continue
            if {[string match eco_split* [$inst getName]]} continue
            if {[stronger_cell [[$inst getMaster] getName]] ne ""} continue
            set driver [$inst findITerm [file tail $name]]
            if {$driver eq "NULL" || ![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
            set net [$driver getNet]
            if {[$net getName] in $::split_nets || [net_span $net] < $::eco_split_span * $dbu} continue
            set next_inst [db_inst [file dirname [lindex $pins $at-1]]]
            if {$next_inst eq "NULL"} continue
            set next [$next_inst findITerm [file tail [lindex $pins $at-1]]]
            set loads {}
            foreach load [$net getITerms] {
                if {![$load isOutputSignal] && $load ne $next} {
                    lappend loads [pin_name $load]
                }
            }
            if {![llength $loads]} continue
            lappend ::split_nets [$net getName]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $::eco_split_cell -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_split -net_name eco_split
            puts "ECO split: [llength $loads] loads of [$net getName] behind a buffer beside [$inst getName]"
            incr split
        }
    }
    return $split
}

proc repair_eco {} {
    load_early_leaves spread
    set ::clock_cells [clock_instances]
    repair_design -cap_margin $::eco_electrical_margin -slew_margin $::eco_electrical_margin
    if {[setup_failing]} {
        trim_late_registers
    }
    if {[hold_failing]} {
        repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap
    }
    if {[setup_failing]} {
        size_worst_paths $::eco_sizing_rounds
    }
    if {[setup_failing]} {
        split_long_nets
    }
}
repair_eco
report_slack eco_repaired extracted

# LEGALIZE
# Only new and resized cells move; the others are locked meanwhile, but for
# the row neighbours of a cell sized for setup. With them locked too, a sized
# cell that no longer fitted was moved up to 85 um and lost more on its new
# wires than the sizing gained. The clock network's cells and the registers
# stay locked in any case, so that no clock net is routed again: with the
# registers free, the slice's register skew ended at 0.181 ns, where with them
# locked it ended at 0.158 ns, from 0.165 ns at the start.
proc legalize {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {int($::eco_sizing_reach * $dbu)}]
    set windows {}
    foreach name $::sized_cells {
        set box [[db_inst $name] getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}]]
    }
    set clock_cells [clock_instances]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::start_master $name] || [dict get $::start_master $name] ne [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        set free 0
        foreach window $windows {
            lassign $window x0 y0 x1
            if {[$box yMin] == $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
                set free 1
                break
            }
        }
        if {!$free || [dict exists $clock_cells $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set ::sized_cells {}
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

# REGISTER BALANCE
# As the flow's detail route stage balances the routed tree, with its check
# of trims that overshoot and at the top its floor from the ECO'd slices, on
# the slow copy of the extraction.
set balance_route {
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    extract_wires
}
extract_wires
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
        puts "ECO clock $clock_port round $round: $edits trim buffers"
        if {!$edits} break
        eval $balance_route
        mend_overshoots [lmap name [balance_trims] { if {$name in $before} continue; set name }] $balance_latest $balance_route
    }
}
# The balance moves the registers' mean later, and at the top the slices'
# floor can move it by 0.2 ns, so the memories are trimmed again towards the
# target as the flow's detail route stage trims them, in rounds.
if {[llength $memory_pins]} {
    for {set round 0} {$round < $memory_route_rounds} {incr round} {
        foreach corner $corners {
            set register_latency($corner) [mean_clock_arrival clk $corner]
        }
        report_memory_clocks eco_balanced
        global_route -start_incremental
        set edits [retrim_memory_clocks $memory_route_tolerance $memory_trim_delay]
        detailed_placement
        global_route -end_incremental
        puts "ECO memory round $round: $edits trim edits"
        if {!$edits} break
        eval $balance_route
    }
    report_memory_clocks eco_retrimmed_after_balance
}
mend_antennas

# FURTHER ROUNDS ON EXTRACTED WIRES
# The changed nets' routes move the slack, so the repair runs again on each
# extraction until nothing fails.
extract_wires
report_slack eco_routed extracted
report_register_skew eco_routed
for {set round 1} {$round < $eco_repair_rounds} {incr round} {
    set failing [expr {[setup_failing] || [hold_failing] || $register_skew > $eco_skew_trigger}]
    set electrical [electrical_violations]
    puts "ECO round $round failing slack $failing, slew, capacitance and fanout violations $electrical"
    if {!$failing && $electrical == 0} break
    take_snapshot
    global_route -start_incremental
    repair_eco
    legalize
    reroute_changed
    global_route -end_incremental
    detailed_route -output_drc $out_dir/9_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
    mend_antennas
    extract_wires
    report_slack eco_routed_$round extracted
    report_checks -path_delay max -digits 3 -scene slow -fields {slew cap fanout} > $out_dir/eco_routed_$round.slow.setup.rpt
    report_register_skew eco_routed_$round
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
if {$level eq $partition} {
    write_register_latency
} else {
    puts [format "CLOCK top registers' mean %.3f ns, slices' %.3f ns flat" [mean_clock_arrival clk slow] [slice_register_mean]]
}
report_paths final
foreach corner $corners {
    file copy -force $out_dir/eco_final.$corner.setup.rpt $out_dir/final.$corner.setup.rpt
    file copy -force $out_dir/eco_final.$corner.hold.rpt $out_dir/final.$corner.hold.rpt
}
write_figures final extracted
