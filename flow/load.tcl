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
# Behind the clock tree the clocks are propagated and port budgets count from
# the registers' mean clock arrival.
set ::scan_controls_free 1
set ::no_port_drivers [info exists ::env(VIEW)]
set ::clock_tree_built [expr {[regexp {^([0-9]+)_} [file tail $input] -> stage] ? $stage >= 7 : [string match final* [file tail $input]]}]
read_sdc $flow_dir/sdc/${level}_func.sdc
source $wire_rc_file
set_dont_use $dont_use_cells

# VIA RESISTANCE
# The platform's layer settings give Via1 to Via4 2 ohm and the top vias a
# tenth of the kit's values, where the kit's technology LEF gives 20 ohm and
# sign-off extracts with the kit's. On release 1.1's ECO'd slice one path
# through long, high-slew nets read +0.110 ns on the platform's values and
# -0.032 ns at sign-off. Every cut layer takes the LEF's resistance, for
# estimates and extraction alike, in every stage and in the ECO.
set file [open $tech_lef]
set layer_name ""
set cut 0
set cut_layers 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer_name $name
        set cut 0
    } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set before [$layer getResistance]
        set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}]
        if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
            error "via resistance of $layer_name is [$layer getResistance] ohm after setting the LEF's $ohms"
        }
        puts [format "VIA %s resistance %.3f ohm, was %.3f" $layer_name $ohms $before]
        incr cut_layers
        set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        if {$cut} {
            error "cut layer $layer_name has no resistance in $tech_lef"
        }
        set layer_name ""
    }
}
close $file
if {$cut_layers < 7} {
    error "$cut_layers cut layers with a resistance in $tech_lef, where the kit has 7"
}

# EXTRACTED WIRES
# The timer takes the extraction through SPEF files. Sign-off spreads the rules'
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so each corner
# reads its own copy with that capacitance unit; the nominal one is handed over.
# The clock trees are balanced and checked on the slow copy, since that is the
# corner where sign-off and the clock check judge them.
# A view's session writes files of its own, since views are made side by side.
proc extract_wires {} {
    set name [expr {[info exists ::env(VIEW)] ? "extracted_$::env(VIEW)" : "extracted"}]
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::out_dir/$name.spef
    set file [open $::out_dir/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scaled $::out_dir/$name.$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::signoff_cap_scale($corner) PF"]
        close $file
        read_spef -corner $corner $scaled
    }
}

# FIGURES OF A STAGE
# What the flow's own check reads: slack, endpoints without constraints, macros,
# supply pins, unrouted nets and the router's violations.
proc write_figures {name parasitics} {
    set block [ord::get_db_block]
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
    }
    set figures [open $::out_dir/$name.figures w]
    puts $figures [format "wns %.3f" [sta::worst_slack -max]]
    puts $figures [format "tns %.3f" [sta::total_negative_slack -max]]
    puts $figures [format "hold %.3f" [sta::worst_slack -min]]

    # An input port that drives nothing is listed too, though no path ends there:
    # it is counted apart.
    check_setup -verbose -unconstrained_endpoints > $::out_dir/$name.unconstrained
    set handle [open $::out_dir/$name.unconstrained]
    set unconstrained 0
    set unused_inputs 0
    foreach {whole endpoint} [regexp -all -inline -line {^\s+(\S+)} [read $handle]] {
        set bterm [$block findBTerm $endpoint]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            incr unused_inputs
        } else {
            incr unconstrained
        }
    }
    close $handle
    puts $figures "unconstrained $unconstrained"
    puts $figures "unused_inputs $unused_inputs"

    set die [$block getDieArea]
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [[$inst getBBox] getBox]
        if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box xMin] % 5 || [$box yMin] % 5} {
            incr illegal
        }
        foreach other $macros {
            if {[$box overlaps $other] && [[$box intersect $other] area] > 0} {
                incr illegal
            }
        }
        lappend macros $box
    }
    puts $figures "illegal_macros $illegal"

    set open_supply 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supply
            }
        }
    }
    puts $figures "unconnected_supply $open_supply"

    if {[regexp {^(9|final)} $name]} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        puts $figures "unrouted $unrouted"
        set violations 0
        if {[file exists $::out_dir/9_route_drc.rpt]} {
            set handle [open $::out_dir/9_route_drc.rpt]
            set violations [regexp -all -line {^\s*violation type} [read $handle]]
            close $handle
        }
        puts $figures "route_drc $violations"
    }
    close $figures
}

proc save_stage {name {parasitics placement}} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    write_figures $name $parasitics
}

proc report_slack {label {parasitics placement}} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "TIMING %s wns %.3f tns %.3f hold %.3f" $label $wns $tns $hold]
}
