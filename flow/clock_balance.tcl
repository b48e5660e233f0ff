# REGISTER TREE ON EXTRACTED WIRES
# The tree builder balances the registers on placement estimates, and the routed
# wires move whole branches against each other by up to 0.1 ns. On extracted
# wires, every branch whose earliest register lies more than the window before
# the latest register gets trim buffers ahead of it, as high in the tree as the
# branch's latest register allows.

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_cell_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc passes_clock {inst} {
    foreach pattern $::clock_pass_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# At the slow corner, midway between early and late, kept for the round.
proc register_arrival {iterm} {
    if {![info exists ::sink_time($iterm)]} {
        set ::sink_time($iterm) [clock_arrival [pin_name $iterm] slow]
    }
    return $::sink_time($iterm)
}

# Each node of the tree below the clock port, with its register loads and the
# nodes it drives; the memory branch is left to its own trim.
proc walk_clock_tree {net} {
    set nodes {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match memory_clock* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        if {[passes_clock $inst]} {
            set output [clock_cell_output $inst]
            if {$output eq "NULL"} continue
            lappend nodes $inst
            set ::clock_node_input($inst) [clock_cell_input $inst]
            walk_clock_tree [$output getNet]
            set ::clock_node_nodes($inst) $::walked_nodes
            set ::clock_node_sinks($inst) $::walked_sinks
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    set ::walked_nodes $nodes
    set ::walked_sinks $sinks
}

# Earliest and latest register below a node.
proc clock_node_span {inst} {
    set times [lmap iterm $::clock_node_sinks($inst) { register_arrival $iterm }]
    foreach child $::clock_node_nodes($inst) {
        lappend times {*}[clock_node_span $child]
    }
    if {![llength $times]} {
        return {}
    }
    set ::clock_node_min($inst) [tcl::mathfunc::min {*}$times]
    set ::clock_node_max($inst) [tcl::mathfunc::max {*}$times]
    return [list $::clock_node_min($inst) $::clock_node_max($inst)]
}

proc add_trim {load_pins count location} {
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $::balance_trim_cell -load_pins $load_pins -location $location \
            -buffer_name clock_balance_trim -net_name clock_balance_trim
    }
    incr ::balance_edits $count
}

proc location_of {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A branch is trimmed where it stands if its latest register stays before the
# tree's latest once trimmed, and otherwise its parts are trimmed one by one,
# down to the early registers of a leaf.
set ::clock_blocked [dict create]
proc balance_node {inst lower latest delay} {
    if {![info exists ::clock_node_min($inst)]} return
    set need [expr {$lower - $::clock_node_min($inst)}]
    if {$need <= 0} return
    set count [expr {int(ceil($need / $delay))}]
    set room [expr {$latest - $::clock_node_max($inst)}]
    set children $::clock_node_nodes($inst)
    if {$count * $delay <= $room && ![dict exists $::clock_blocked [$inst getName]]} {
        add_trim [list [pin_name $::clock_node_input($inst)]] $count [location_of $inst]
        puts [format "CLOCK trim %s %d, registers %.3f to %.3f ns" [$inst getName] $count $::clock_node_min($inst) $::clock_node_max($inst)]
        return
    }
    foreach child $children {
        balance_node $child $lower $latest $delay
    }
    if {[dict exists $::clock_blocked registers:[$inst getName]]} return
    set early {}
    set times {}
    foreach iterm $::clock_node_sinks($inst) {
        set time [register_arrival $iterm]
        if {$time < $lower} {
            set count [expr {int(ceil(($lower - $time) / $delay))}]
            if {$time + $count * $delay > $latest} continue
            lappend early [pin_name $iterm]
            lappend times $time
        }
    }
    if {[llength $early]} {
        set count [expr {int(ceil(($lower - [tcl::mathfunc::min {*}$times]) / $delay))}]
        if {[tcl::mathfunc::max {*}$times] + $count * $delay > $latest} {
            set count [expr {int(floor(($latest - [tcl::mathfunc::max {*}$times]) / $delay))}]
        }
        if {$count < 1} return
        add_trim $early $count [location_of $inst]
        puts [format "CLOCK trim %d registers of %s %d, from %.3f ns" [llength $early] [$inst getName] $count [tcl::mathfunc::min {*}$times]]
    }
}

# One round on the current parasitics; returns the number of trim buffers added.
# A floor above the latest register moves the whole tree up to it.
proc balance_register_clocks {clock_port window delay {floor 0}} {
    array unset ::clock_node_min
    array unset ::clock_node_max
    array unset ::sink_time
    set ::balance_edits 0
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    walk_clock_tree $net
    set roots $::walked_nodes
    set times {}
    foreach root $roots {
        lappend times {*}[clock_node_span $root]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK %s registers from %.3f to %.3f ns, skew %.3f ns" $clock_port $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $::balance_stop && $floor <= $latest} {
        puts [format "CLOCK %s spread within %.3f ns and the floor met: no trims" $clock_port $::balance_stop]
        set ::balance_latest $latest
        return 0
    }
    if {$floor > $latest} {
        puts [format "CLOCK %s latest register %.3f ns taken up to the floor %.3f ns" $clock_port $latest $floor]
        set latest $floor
    }
    set ::balance_latest $latest
    set lower [expr {$latest - $window}]
    foreach {iterm time} [lrange [lsort -real -decreasing -stride 2 -index 1 [array get ::sink_time]] 0 5] {
        set chain {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
            if {$driver eq ""} break
            lappend chain [$driver getName]
            set input [clock_cell_input $driver]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        puts [format "CLOCK latest %.3f %s via %s" $time [pin_name $iterm] [join [lrange $chain 0 6] " < "]]
    }
    foreach root $roots {
        balance_node $root $lower $latest $delay
    }
    puts "CLOCK $clock_port $::balance_edits trim buffers added"
    return $::balance_edits
}

# The spread that the stage leaves, on the current parasitics.
proc report_register_spread {clock_port label} {
    array unset ::clock_node_min
    array unset ::clock_node_max
    array unset ::sink_time
    walk_clock_tree [[[ord::get_db_block] findBTerm $clock_port] getNet]
    set times {}
    foreach root $::walked_nodes {
        lappend times {*}[clock_node_span $root]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK %s %s registers from %.3f to %.3f ns, skew %.3f ns" $clock_port $label $earliest $latest [expr {$latest - $earliest}]]
}

# OVERSHOOT
# The trims of a round, checked on the extraction after they are routed.

proc balance_trims {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_balance_trim* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# The latest register behind a cell of the tree.
proc latest_behind {inst} {
    set latest -1
    set nets [list [[clock_cell_output $inst] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[passes_clock $load]} {
                set output [clock_cell_output $load]
                if {$output ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set latest [expr {max($latest, [clock_arrival [pin_name $iterm] slow])}]
            }
        }
    }
    return $latest
}

# What a taken-out trim blocks: the tree cell it drove, or the registers of
# the leaf above it.
proc trim_block_key {trim} {
    set loads {}
    foreach iterm [[[clock_cell_output $trim] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [passes_clock $load]} {
        if {[string match clock_balance_trim* [$load getName]]} {
            return [trim_block_key $load]
        }
        return [$load getName]
    }
    set net [[clock_cell_input $trim] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_balance_trim* [$driver getName]]} break
        set net [[clock_cell_input $driver] getNet]
    }
    return registers:[$driver getName]
}

proc overshooting {trims latest} {
    set over {}
    foreach name $trims {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        if {[latest_behind $inst] > $latest + $::balance_overshoot_tolerance} {
            lappend over $name
        }
    }
    return $over
}

# Each overshooting trim takes the next stronger cell, or goes; the changed
# nets are routed again by the caller's route command, and the check repeats.
# Where a branch's trim is a chain of buffers that all overshoot at the
# strongest cell, one buffer of the chain goes in each step, and the branch is
# given up only with its last, since a branch given up keeps its registers a
# whole window or more before the latest.
proc mend_overshoots {trims latest route} {
    set over [overshooting $trims $latest]
    for {set step 0} {[llength $over] && $step < 2 * [llength $::balance_stronger_cells]} {incr step} {
        set block [ord::get_db_block]
        set remove {}
        set chains [dict create]
        foreach name $over {
            dict lappend chains [trim_block_key [$block findInst $name]] $name
        }
        global_route -start_incremental
        foreach name $over {
            set inst [$block findInst $name]
            set at [lsearch -exact $::balance_stronger_cells [[$inst getMaster] getName]]
            if {$at < 0 || $at == [llength $::balance_stronger_cells] - 1} {
                set key [trim_block_key $inst]
                set chain [dict get $chains $key]
                if {[llength $chain] > 1} {
                    if {$name ne [lindex $chain 0]} continue
                    lappend remove $name
                    puts "CLOCK overshoot: $name taken out, [expr {[llength $chain] - 1}] left on $key"
                    continue
                }
                dict set ::clock_blocked $key 1
                lappend remove $name
                puts "CLOCK overshoot: $name taken out, $key not trimmed again"
            } else {
                set stronger [lindex $::balance_stronger_cells [expr {$at + 1}]]
                replace_cell [get_cells $name] $stronger
                puts "CLOCK overshoot: $name now $stronger"
            }
        }
        if {[llength $remove]} {
            remove_buffers [get_cells $remove]
        }
        detailed_placement
        global_route -end_incremental
        uplevel #0 $route
        set over [overshooting $over $latest]
    }
}

# SLICES AT THE TOP
# Flat, a slice's registers come at its clock pin's arrival plus the slice's
# own latency behind its clock port. The slice writes that latency, from the
# inputs of its port's first clock cells to its registers' mean at the slow
# corner, where its port's driver no longer counts.
proc write_register_latency {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set inputs [lmap iterm [$net getITerms] { clock_arrival [pin_name $iterm] slow }]
    if {![llength $inputs]} {
        error "no clock cell on the clock port's net"
    }
    set latency [expr {[mean_clock_arrival clk slow] - [tcl::mathop::+ {*}$inputs] / [llength $inputs]}]
    set file [open $::out_dir/register_latency w]
    puts $file [format "slow %.4f" $latency]
    close $file
    puts [format "CLOCK register latency behind the clock port %.3f ns at slow" $latency]
}

proc slice_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}

# The slices' registers' mean, flat, at the slow corner.
proc slice_register_mean {} {
    set file [open $::partition_dir/register_latency]
    set text [read $file]
    close $file
    if {![regexp {slow\s+([0-9.]+)} $text -> latency]} {
        error "no slow latency in $::partition_dir/register_latency"
    }
    set pins [slice_clock_pins]
    set times [lmap iterm $pins { clock_arrival [pin_name $iterm] slow }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] + $latency}
}

# The tree cells that feed a slice's clock pin are left untrimmed, so that a
# trim moves the top's registers alone.
proc block_slice_feed {} {
    foreach iterm [slice_clock_pins] {
        set driver [driver_of $iterm]
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            dict set ::clock_blocked [$inst getName] 1
            set input [clock_cell_input $inst]
            if {$input eq "NULL"} break
            set driver [driver_of $input]
        }
    }
}
