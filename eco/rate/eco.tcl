set rate_dir [file normalize [file dirname [info script]]]
set eco_dir [file dirname $rate_dir]
set project_dir [file dirname $eco_dir]
set step_dir [file normalize $::env(FLOW_OUT)]

# STEPS
# Each step saves the database. A step runs again when its own text, the text
# before it or an input changed; the run restarts from the first such step,
# on the database that the step before it saved.
set steps {}
proc step {name body} {
    lappend ::steps $name $body
}

# REUSED PROCEDURES
# The kit-update ECO's repair, snapshot, reroute and antenna procedures, taken
# from its script without running its steps.
proc source_procs {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}

# VIA RESISTANCE
# As in the kit-update ECO: every cut layer takes the resistance of the kit's
# technology LEF, which sign-off extracts with, before the first extraction.
proc kit_via_resistance {} {
    set file [open $::tech_lef]
    set text [read $file]
    close $file
    set count 0
    foreach chunk [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
        set name [lindex $chunk 0]
        set body [lindex [split [string map [list "\nEND $name" \x01] $chunk] \x01] 0]
        if {![regexp {TYPE\s+CUT\s*;} $body]} continue
        if {![regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            error "RATE: cut layer $name has no resistance in $::tech_lef"
        }
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
        incr count
    }
    if {$count < 7} {
        error "RATE: $count cut layers with a resistance in $::tech_lef, where the kit has 7"
    }
    puts "RATE via resistance of $count cut layers from $::tech_lef"
}

# POWER
# The timer's estimate with its default activity, at the slow corner: a
# comparison of before and after, not sign-off's figure.
proc report_rate_power {label} {
    report_power -scene slow -digits 4 > $::out_dir/power_$label.rpt
    set file [open $::out_dir/power_$label.rpt]
    set text [read $file]
    close $file
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "RATE: no total in $::out_dir/power_$label.rpt"
    }
    puts [format "POWER %s %.3f mW at slow, default activity" $label [expr {$total * 1e3}]]
}

# NAMES AND CLASSES
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc is_fill {master} {
    regexp {^sg13g2_(fill|decap)_} $master
}

proc net_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::rate_diode_cell} {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr sinks
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc new_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# The start layout's cells by name, written by the first step.
proc read_start_cells {} {
    set ::rate_start_master [dict create]
    set ::rate_start_place [dict create]
    set file [open $::out_dir/start_cells.txt]
    foreach {name master place} [read $file] {
        dict set ::rate_start_master $name $master
        dict set ::rate_start_place $name $place
    }
    close $file
}

# LEGALIZE
# Only new and resized cells move; every other cell of the start layout stays
# locked, unlike the kit-update ECO's legalize, which frees the row neighbours
# of a sized cell.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::rate_start_master $name] || [dict get $::rate_start_master $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set ::sized_cells {}
    puts "RATE legalized with [llength $locked] cells locked"
}

# CONE REPAIR
# The new cones are copied as synthesis built them for ideal clocks and no
# wires, and on the slice the rank comparison's chain missed setup by 1.1 to
# 1.7 ns after routing, where sizing on extracted wires gained 0.4 ns. Before
# routing, on placement estimates, the repair may also rebuild their logic
# and buffer them; every cell of the start layout and every net that no new
# cell touches is held meanwhile, so that nothing else changes. The start's
# cells are locked too, and its cell moves stay off: they moved three held
# cells of the slice along the late path, and its own legalizing one more.
proc repair_cones {} {
    estimate_parasitics -placement
    report_slack rate_placed
    set held_cells {}
    set free_nets [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::rate_start_master [$inst getName]]} {
            lappend held_cells [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set held_nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
    set locked {}
    foreach name $held_cells {
        set inst [$::block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_timing -setup -setup_margin $::rate_cone_margin -remap -skip_last_gasp -skip_placing_again -skip_cell_moves
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]
    report_slack rate_cones_repaired
}

proc detail_route {} {
    detailed_route -output_drc $::out_dir/9_route_drc.rpt -bottom_routing_layer $::lowest -top_routing_layer $::highest -verbose 1
}

# CONNECTIONS OF THE PATCH
# A source is a net of the layout, a pin of a register or macro, an input
# port, a constant or a new net. A constant gets a tie cell of its own, which
# the placement puts beside its load.
set leaf_count 0
set tie_count 0
proc source_net {source} {
    lassign $source kind first second
    switch $kind {
        net {
            set net [find_net $first]
            if {$net eq "NULL"} {
                error "RATE: no net $first in the layout"
            }
            return $net
        }
        pin {
            set inst [db_inst $first]
            if {$inst eq "NULL"} {
                error "RATE: no instance $first in the layout"
            }
            set iterm [$inst findITerm $second]
            if {$iterm eq "NULL"} {
                error "RATE: no pin $second on $first"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "$::rate_prefix\_leaf_[incr ::leaf_count]"]
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "RATE: no input port $first in the layout"
            }
            return [$bterm getNet]
        }
        tie {
            lassign [expr {$first ? $::tie_high : $::tie_low}] cell pin
            set name "$::rate_prefix\_tie_[incr ::tie_count]"
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
            set net [new_net $name]
            [$tie findITerm $pin] connect $net
            return $net
        }
        new {
            return [new_net $first]
        }
    }
    error "RATE: a source of unknown kind $kind"
}

# An endpoint is connected where the buffers ahead of it end, so that a hold
# or port buffer that serves it alone stays in front of it.
proc attach_point {kind first second} {
    if {$kind eq "port"} {
        set term [$::block findBTerm $first]
    } else {
        set term [[db_inst $first] findITerm $second]
    }
    while {[$term getNet] ne "NULL"} {
        set net [$term getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [net_sinks $net] != 1} break
        set inst [$driver getInst]
        if {![regexp $::rate_buffer_pattern [[$inst getMaster] getName]]} break
        set term [$inst findITerm A]
    }
    if {[string match *dbBTerm* $term]} {
        error "RATE: output port $first has no buffer to connect its new cone to"
    }
    return $term
}

# SWEEP
# Cells whose outputs no longer reach anything are removed, from the nets
# that the endpoints left back through the cells that drove them; registers,
# macros and clock gates stay. An antenna diode on a removed net goes with it.
proc sweep {nets} {
    set removed 0
    while {[llength $nets]} {
        set name [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net [find_net $name]
        if {$net eq "NULL" || [$net isSpecial] || [net_sinks $net] > 0} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp $::rate_sweep_pattern [[$inst getMaster] getName]]} continue
            set dead 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_sinks [$iterm getNet]] > 0} {
                    set dead 0
                }
            }
            if {!$dead} continue
            set inputs {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    lappend outputs [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs [[$iterm getNet] getName]
                }
            }
            puts "RATE removed [$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            incr removed
            set nets [concat $nets $inputs]
        } else {
            set outputs [list $net]
        }
        foreach output $outputs {
            foreach iterm [$output getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq $::rate_diode_cell} {
                    puts "RATE removed [[$iterm getInst] getName] $::rate_diode_cell"
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed
                }
            }
            if {[llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    }
    return $removed
}

# TRANSFER
# The changed endpoints' new cones from the patch: each new cell is created
# with the prefix, its pins connected to the layout's nets, the registers',
# ports' and macros' pins or new nets, and each changed endpoint is moved to
# its new source. The start layout meets timing, so the figures before come
# from it as it stands.
step transfer {
    extract_wires
    report_slack rate_start extracted
    report_paths rate_start
    report_rate_power start
    set file [open $out_dir/start_cells.txt w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_fill $master]} {
            puts $file [list [$inst getName] $master [list {*}[$inst getLocation] [$inst getOrient]]]
        }
    }
    close $file
    read_start_cells
    take_snapshot

    source $::env(RATE_PATCH)
    puts "RATE patch of $rate_changed_endpoints changed endpoints, [llength $rate_cells] new cells"
    set created 0
    foreach cell $rate_cells {
        lassign $cell name master original wiring
        if {[dict exists $swap_cells $master]} {
            puts "RATE $name: $master is banned on the updated kit, [dict get $swap_cells $master] instead"
            set master [dict get $swap_cells $master]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "RATE: cannot create $name of $master"
        }
        incr created
        foreach {pin source} $wiring {
            [$inst findITerm $pin] connect [source_net $source]
        }
    }
    set left {}
    foreach endpoint $rate_endpoints {
        lassign $endpoint sink source
        set term [attach_point {*}$sink]
        set old [$term getNet]
        set net [source_net $source]
        $term disconnect
        $term connect $net
        if {$old ne "NULL"} {
            lappend left [$old getName]
        }
        puts "RATE endpoint [join $sink /] at [pin_name $term] from [$net getName]"
    }
    set removed [sweep $left]
    puts "RATE transfer: $created cells added, $::tie_count ties added, $removed cells removed"
    reroute_changed
    write_db $out_dir/10_transfer.odb

    # PROOF OF THE TRANSFER
    # The layout's netlist against the patched synthesis, registers paired by
    # name: only the scan outputs, which synthesis leaves unstitched, may
    # differ.
    write_verilog $out_dir/10_transfer.v
    exec {*}$::env(RATE_CHECK) --patched $out_dir/10_transfer.v --output $out_dir/10_transfer.differences >@ stdout 2>@ stderr
    set file [open $out_dir/10_transfer.differences]
    set differences [split [string trim [read $file]] "\n"]
    close $file
    set left [lmap line $differences {
        if {[regexp {^output (\S+?)(\[[0-9]+\])?$} $line -> port] && $port in $::env(RATE_CHECK_UNSTITCHED)} continue
        set line
    }]
    puts "RATE transfer proof: [llength $differences] points differ, [llength $left] beyond the scan outputs"
    if {[llength $left]} {
        error "RATE: the transfer differs from the patched synthesis at [join [lrange $left 0 9] {, }]"
    }
}

# PLACE
# Fill is taken out, each new cell starts at the mean place of the cells and
# ports it connects to, and only new cells are legalized.
step place {
    read_start_cells
    remove_fillers
    set unplaced {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced $inst
        }
    }
    set places [dict create]
    for {set pass 0} {$pass < $rate_place_passes} {incr pass} {
        foreach inst $unplaced {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                    if {[$neighbour isPlaced]} {
                        lassign [$neighbour getLocation] x y
                    } elseif {[dict exists $places [$neighbour getName]]} {
                        lassign [dict get $places [$neighbour getName]] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xCenter]
                    lappend ys [$box yCenter]
                }
            }
            if {[llength $xs]} {
                dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            }
        }
    }
    foreach inst $unplaced {
        if {![dict exists $places [$inst getName]]} {
            error "RATE: no place for [$inst getName], which connects to nothing placed"
        }
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus PLACED
    }
    puts "RATE placing [llength $unplaced] new cells"
    legalize
    set moved {}
    foreach inst $unplaced {
        lassign [dict get $places [$inst getName]] x y
        lassign [$inst getLocation] legal_x legal_y
        lappend moved [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
    }
    if {[llength $moved]} {
        puts [format "RATE new cells legalized at most %.1f um from their start, %.1f um on average" \
            [tcl::mathfunc::max {*}$moved] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]]
    }
    repair_cones
    legalize
    write_db $out_dir/11_place.odb
}

# ROUTE
# The nets without wires are the changed ones: each is marked for the
# incremental global route by taking one pin off and back on, and the
# detailed route keeps every other wire.
step route {
    read_start_cells
    take_snapshot
    global_route -start_incremental
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr unrouted
    }
    puts "RATE routing $unrouted changed nets"
    global_route -end_incremental
    detail_route
    mend_antennas
    write_db $out_dir/12_route.odb
}

# REPAIR
# The kit-update ECO's repair on each extraction, with only new and resized
# cells moving, until setup, hold, slew, capacitance and fanout pass.
step repair {
    read_start_cells
    extract_wires
    report_slack rate_routed extracted
    report_paths rate_routed
    for {set round 1} {$round <= $rate_repair_rounds} {incr round} {
        set failing [expr {[setup_failing] || [hold_failing]}]
        set electrical [electrical_violations]
        puts "RATE round $round failing slack $failing, slew, capacitance and fanout violations $electrical"
        if {!$failing && $electrical == 0} break
        take_snapshot
        global_route -start_incremental
        repair_eco
        legalize
        reroute_changed
        global_route -end_incremental
        detail_route
        mend_antennas
        extract_wires
        report_slack rate_repaired_$round extracted
    }
    puts "RATE slew, capacitance and fanout violations after the repair [electrical_violations]"
    write_db $out_dir/13_repair.odb
}

# FINISH
# Added cells that the repair named take the prefix too. Fill goes back, and
# the layout, netlist and figures are written as the kit-update ECO writes
# them, with the cells added, removed and resized against the start.
step finish {
    read_start_cells
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::rate_start_master $name] || [string match $rate_prefix* $name]} continue
        if {[is_fill [[$inst getMaster] getName]]} continue
        $inst rename "$rate_prefix\_$name"
        incr renamed
    }
    puts "RATE $renamed cells of the repair renamed with the prefix"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_db $out_dir/final.odb
    write_def $out_dir/final.def
    write_verilog $out_dir/final.v

    extract_wires
    report_slack rate_final extracted
    report_paths rate_final
    foreach corner $corners {
        file copy -force $out_dir/eco_rate_final.$corner.setup.rpt $out_dir/final.$corner.setup.rpt
        file copy -force $out_dir/eco_rate_final.$corner.hold.rpt $out_dir/final.$corner.hold.rpt
    }
    write_figures final extracted
    report_rate_power final

    # SLACK AT THE CHANGED ENDPOINTS
    source $::env(RATE_PATCH)
    foreach endpoint $rate_endpoints {
        lassign [lindex $endpoint 0] kind first second
        if {$kind eq "port"} {
            set pin [get_ports $first]
        } else {
            set pin [get_pins [pin_name [[db_inst $first] findITerm $second]]]
        }
        puts [format "RATE endpoint %s setup slack %.3f ns, hold slack %.3f ns" [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }

    set final [dict create]
    set moved [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_fill $master]} {
            dict set final [$inst getName] $master
            if {[dict exists $::rate_start_place [$inst getName]]
                && [dict get $::rate_start_place [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
                dict set moved [$inst getName] 1
            }
        }
    }
    set file [open $out_dir/changes.txt w]
    set counts [dict create added 0 removed 0 resized 0 moved [dict size $moved]]
    dict for {name master} $final {
        if {![dict exists $::rate_start_master $name]} {
            puts $file [list added $name $master]
            dict incr counts added
        } elseif {[dict get $::rate_start_master $name] ne $master} {
            puts $file [list resized $name [dict get $::rate_start_master $name] $master]
            dict incr counts resized
        }
    }
    foreach name [dict keys $moved] {
        puts $file [list moved $name [dict get $final $name]]
    }
    dict for {name master} $::rate_start_master {
        if {![dict exists $final $name]} {
            puts $file [list removed $name $master]
            dict incr counts removed
        }
    }
    close $file
    set file [open $out_dir/changes.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        puts "RATE $line"
    }
    close $file
    puts "RATE cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
        moved [dict get $counts moved] of [dict size $::rate_start_master] (list in $out_dir/changes.txt)"
    puts "RATE banned instances at the end [count_banned]"
}

# RESTART POINT
# The key of the inputs covers the start database, the patch, the settings,
# the flow's and the kit-update ECO's scripts, the constraints and the kit's
# views; each step's key adds its own text to the key before it.
proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
# The script's text less its steps, found by their first line; a body as Tcl
# holds it differs from its text where a line ends in a backslash.
set script_text ""
set command ""
foreach line [split [text_of [file join $rate_dir eco.tcl]] "\n"] {
    if {$command eq "" && ![regexp {^step\s} $line]} {
        append script_text $line "\n"
        continue
    }
    append command $line "\n"
    if {[info complete $command]} {
        set command ""
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set inputs [concat [list $::env(INPUT) $::env(RATE_PATCH) $rate_dir/config.tcl $eco_dir/config.tcl $eco_dir/eco.tcl \
    $project_dir/flow/sdc/$::env(LEVEL)_func.sdc $platform_dir/setRC.tcl $platform_dir/rcx_patterns.rules] \
    [glob $project_dir/flow/*.tcl $project_dir/flow/config/*.tcl $platform_dir/lib/sg13g2_stdcell_*.lib \
        $platform_dir/lef/sg13g2_*.lef]]
if {[file normalize $::env(PARTITION_OUT)] ne $step_dir} {
    lappend inputs {*}[glob [file normalize $::env(PARTITION_OUT)]/*.lib]
}
set key [lindex [exec sha256sum << "[exec sha256sum {*}[lsort $inputs]]\n$script_text"] 0]
set number 10
set restart ""
set start_input $::env(INPUT)
foreach {name body} $steps {
    set key [lindex [exec sha256sum << "$key\n$body"] 0]
    dict set step_keys $name $key
    set checkpoint [expr {$name eq "finish" ? "$step_dir/final.odb" : "$step_dir/${number}_$name.odb"}]
    dict set checkpoints $name $checkpoint
    incr number
    if {$restart ne ""} continue
    set stored ""
    if {[file exists $checkpoint.key]} {
        set stored [string trim [text_of $checkpoint.key]]
    }
    if {![file exists $checkpoint] || $stored ne $key} {
        set restart $name
        puts "RATE step $name changed: key $key, [expr {$stored eq "" ? "none" : $stored}] before"
    } else {
        set start_input $checkpoint
        puts "RATE step $name up to date"
    }
}
if {$restart eq ""} {
    puts "RATE every step is up to date"
    exit 0
}
puts "RATE restart at step $restart from $start_input"
set ::env(INPUT) $start_input

# SESSION
source $project_dir/flow/load.tcl
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/clock.tcl
source $flow_dir/memory_clock.tcl
source $flow_dir/clock_balance.tcl
source $eco_dir/config.tcl
source $rate_dir/config.tcl
source_procs $eco_dir/eco.tcl
source_procs $rate_dir/eco.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banned_cells [lmap {cell allowed} $swap_cells { set cell }]
set_dont_use $banned_cells
set_routing_layers -signal [join $signal_layers($level) -]
lassign $signal_layers($level) lowest highest
set sized_cells {}
set leaf_loads {}
set split_nets {}
set leaf_load_count 0
kit_via_resistance

set running 0
foreach {step_name step_body} $steps {
    if {$step_name eq $restart} {
        set running 1
    }
    if {!$running} continue
    puts "RATE step $step_name"
    file delete -force [dict get $checkpoints $step_name].key
    if {[catch {eval $step_body} message]} {
        puts $::errorInfo
        error "RATE: step $step_name failed: $message"
    }
    set key_file [open [dict get $checkpoints $step_name].key w]
    puts $key_file [dict get $step_keys $step_name]
    close $key_file
}
