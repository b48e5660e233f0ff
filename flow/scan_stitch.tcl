source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# The clock pin's net is followed back through buffers, inverters and clock gates
# to the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![dict exists [lreverse $scan_twins] [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
dict for {port flops} $domains {
    puts "SCAN clock $port flops [llength $flops]"
}

# ORDER BY PLACE
# Strips from south to north, alternately east and west, so that each link is short.
proc by_strip_then_along {a b} {
    if {[lindex $a 0] != [lindex $b 0]} {
        return [expr {[lindex $a 0] - [lindex $b 0]}]
    }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set strip [expr {int(floor($y / $::chain_strip_height))}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -command by_strip_then_along $keyed] { lindex $entry 2 }
}

# CHAINS
# Each clock's flops are cut into equal runs, one run a chain.
set chain_ports $chain_clocks($level)
set chains {}
foreach port [lsort -unique $chain_ports] {
    set indexes {}
    for {set index 0} {$index < [llength $chain_ports]} {incr index} {
        if {[lindex $chain_ports $index] eq $port} {
            lappend indexes $index
        }
    }
    if {![dict exists $domains $port]} {
        error "no scan flops are clocked by $port"
    }
    set ordered [serpentine [dict get $domains $port]]
    set count [llength $indexes]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        dict set chains [lindex $indexes $part] [lrange $ordered $first $last]
    }
}
foreach port [dict keys $domains] {
    if {$port ni $chain_ports} {
        error "flops clocked by '$port' have no chain"
    }
}

# A chain that would end on a synchronizer's first stage ends one flop earlier,
# with that flop moved one place up.
proc ends_on_synchronizer {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
dict for {index flops} $chains {
    set last [expr {[llength $flops] - 1}]
    for {set place $last} {$place > 0 && [ends_on_synchronizer [lindex $flops $place]]} {incr place -1} {}
    if {$place != $last} {
        set flop [lindex $flops $place]
        set flops [lreplace $flops $place $place]
        lappend flops $flop
        dict set chains $index $flops
    }
}

# STITCH
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $bterm
}
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A net that drives nothing goes, with the tie cell or buffer that drives it,
# and so on back along the buffer's input.
proc prune_dead {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
            if {[string match sg13g2_buf_* $master]} {
                set next [[$driver findITerm A] getNet]
            }
            puts "SCAN removed $master [$driver getName]"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {index flops} $chains {
    set source [[port_net "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }

    # The output port leaves the constant that drove it in the netlist, through
    # its port buffer, for the chain's last flop.
    set out [port_net "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    prune_dead $old
    $out connect $source
    puts "SCAN chain $index clock [lindex $chain_ports $index] flops [llength $flops]"
}

report_slack scan_stitch
save_stage 5_scan_stitch
