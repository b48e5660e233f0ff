source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/clock.tcl
source $flow_dir/memory_clock.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers($level) -]

# MEMORY CLOCK PINS
# Taken off the clock before the tree is built, so that the tree balances the
# registers alone.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}
puts "CLOCK [llength $memory_pins] memory clock pins off the tree"

# TREE
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/${level}_func.sdc
estimate_parasitics -placement
foreach corner $corners {
    set register_latency($corner) [mean_clock_arrival clk $corner]
}

# MEMORY BRANCH
# A buffer by the clock port drives one buffer at each memory's clock pin. Small
# buffers go in ahead of the branch's first buffer, then ahead of each memory's
# own buffer, until each memory is clocked the target time before the
# registers' mean at the slow corner, within one buffer's delay. The detailed
# route stage trims the branch again on extracted wires.
if {[llength $memory_pins]} {
    foreach iterm $memory_pins {
        $iterm connect $clock_net
    }
    set port_box [$clock_port getBBox]
    set port_x [expr {[$port_box xCenter] / double($dbu)}]
    set port_y [expr {[$port_box yCenter] / double($dbu)}]
    set root [insert_buffer -buffer_cell $memory_root_cell -load_pins [lmap iterm $memory_pins { pin_name $iterm }] \
        -location [list $port_x $port_y] -buffer_name memory_clock_root -net_name memory_clock]
    set leaves {}
    foreach iterm $memory_pins {
        set box [$iterm getBBox]
        lappend leaves [insert_buffer -buffer_cell $memory_leaf_cell -load_pins [list [pin_name $iterm]] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name memory_clock_leaf -net_name memory_clock_leaf]
    }
    estimate_parasitics -placement
    report_memory_clocks built

    for {set step 0} {$step < $memory_delay_steps} {incr step} {
        set least [tcl::mathfunc::min {*}[lmap iterm $memory_pins { earliness $iterm slow }]]
        if {$least < $memory_early_target + $memory_early_tolerance} break
        insert_buffer -buffer_cell $memory_delay_cell -load_pins [list "[get_full_name $root]/A"] \
            -buffer_name memory_clock_delay -net_name memory_clock_delay
        estimate_parasitics -placement
    }
    foreach iterm $memory_pins leaf $leaves {
        for {set step 0} {$step < $memory_delay_steps} {incr step} {
            if {[earliness $iterm slow] < $memory_early_target + $memory_early_tolerance} break
            insert_buffer -buffer_cell $memory_delay_cell -load_pins [list "[get_full_name $leaf]/A"] \
                -buffer_name memory_clock_trim -net_name memory_clock_trim
            estimate_parasitics -placement
        }
    }
    report_memory_clocks trimmed
}

# SHORT CLOCKS
# The tree builder leaves a clock of a few registers without a tree; a buffer at
# its port gives it one.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_name $port]] getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr direct
            }
        }
        if {$direct} {
            insert_buffer -buffer_cell $memory_root_cell -net [$net getName] -buffer_name short_clock_root -net_name short_clock
            puts "CLOCK [get_name $clock] had $direct sinks on its port net: buffered"
        }
    }
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3


# MEMORY INPUT HOLD BEFORE REPAIR
# Each memory input's hold slack at each corner, worst first.
set memory_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ni $memory_pins} {
            lappend memory_inputs [pin_name $iterm]
        }
    }
}
set report [open $out_dir/7_memory_hold.rpt w]
foreach corner $corners {
    with_output_to_variable text {
        report_checks -path_delay min -to [get_pins $memory_inputs] -format end -scene $corner \
            -group_path_count 100000 -endpoint_path_count 1 -digits 3
    }
    puts $report "CORNER $corner\n$text"
    set slacks [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
    set values [lmap {whole value} $slacks { set value }]
    set failing [llength [lmap value $values { if {$value >= 0} continue; set value }]]
    puts [format "HOLD %s memory inputs %d, worst %.3f ns, failing %d, before hold repair" \
        $corner [llength $values] [tcl::mathfunc::min {*}$values] $failing]
}
close $report

# REPAIR BEHIND THE TREE
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_slack clock_tree_setup

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set report [open $out_dir/7_hold_cells.rpt w]
dict for {master count} $added {
    puts $report "$master $count"
    puts "HOLD cells $master $count"
}
close $report
puts "HOLD cells added [tcl::mathop::+ 0 {*}[dict values $added]]"

detailed_placement
check_placement -verbose
report_slack clock_tree
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/7_clock_tree.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/7_clock_tree.hold.rpt

save_stage 7_clock_tree
