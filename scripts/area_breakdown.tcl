set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config/common.tcl

# INPUTS
set database $::env(DB)
set netlist $::env(NETLIST)
foreach input [list $database $netlist] {
    if {![file readable $input]} {
        puts "AREA FAIL missing input $input"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

proc plain {name} {
    string map {\\ ""} $name
}

set cells [dict create]
set areas [dict create]
proc tally {class cell_area {count 1}} {
    dict incr ::cells $class $count
    if {![dict exists $::areas $class]} {
        dict set ::areas $class 0.0
    }
    dict set ::areas $class [expr {[dict get $::areas $class] + $cell_area}]
}

# SYNTHESIZED CELLS
# The master of every instance of the synthesized netlist, by name.
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
        set synthesized($name) $master
    }
}
close $handle
if {![array size synthesized]} {
    puts "AREA FAIL no cells in $netlist"
    exit 1
}

# UNITS
# A register keeps its hierarchical name. The peak search and its rank sit inside
# the accumulator but are counted apart.
set units {lane0 lane1 accumulator peak front capture control register_block}
proc unit_of {name} {
    foreach {pattern unit} {
        g_lane\\\[0\\\].* lane0
        g_lane\\\[1\\\].* lane1
        u_acc.u_peak* peak
        u_acc.* accumulator
        u_front.* front
        u_capture.* capture
        u_ctrl.* control
        u_regs.* register_block
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# FLOW-INSERTED CELLS
# Classes by the name prefix that each repair step gives its cells.
set prefixes {
    clkbuf clock_tree
    clock_balance_trim clock_tree
    memory_clock_ clock_tree
    short_clock clock_tree
    hold hold
    rebuffer rebuffer
    fanout fanout
    max_cap max_cap
    load_slew load_slew
    input input_port
    output output_port
    split split
    wire wire
}
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]

# CLASSES
# Each standard cell falls in exactly one class. Fill and spacers are left out.
# A synthesized cell counts at its synthesized size, and the scan and sizing rows
# take up the difference.
set total_cells 0
set total_area 0.0
set combinational {}
set rebuffers {}
set scan_cells 0
set scan_area 0.0
set sized_cells 0
set sizing_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]} continue
    set name [plain [$inst getName]]
    set cell_area [area $master]
    incr total_cells
    set total_area [expr {$total_area + $cell_area}]

    if {[$master getName] in $tie_masters} {
        set seen($name) 1
        tally tie $cell_area
        continue
    }

    if {[info exists synthesized($name)]} {
        set seen($name) 1
        set original [[ord::get_db] findMaster $synthesized($name)]
        set original_area [area $original]
        set swap 0.0
        set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_d} [$original getName] sg13g2_sd]]
        if {$scan_master ne "NULL" && [string match sg13g2_sd* [$master getName]]} {
            set swap [expr {[area $scan_master] - $original_area}]
            incr scan_cells
            set scan_area [expr {$scan_area + $swap}]
        }
        set change [expr {$cell_area - $original_area - $swap}]
        if {abs($change) > 1e-6} {
            incr sized_cells
            set sizing_area [expr {$sizing_area + $change}]
        }
        set unit [unit_of $name]
        if {$unit ne "" && [$master isSequential]} {
            tally $unit.registers $original_area
        } else {
            lappend combinational $inst
            set original_size($inst) $original_area
        }
        continue
    }

    set class other
    foreach {prefix prefix_class} $prefixes {
        if {[string match $prefix* $name]} {
            set class $prefix_class
            break
        }
    }
    if {$class eq "rebuffer"} {
        lappend rebuffers $inst
        continue
    }
    if {$class eq "other"} {
        puts "AREA_UNCLASSIFIED $name [$master getName]"
    }
    tally $class $cell_area
}
tally scan_swap $scan_area $scan_cells
tally setup_sizing $sizing_area $sized_cells

set removed_cells 0
set removed_area 0.0
foreach name [array names synthesized] {
    if {![info exists seen($name)]} {
        incr removed_cells
        set removed_area [expr {$removed_area + [area [[ord::get_db] findMaster $synthesized($name)]]}]
    }
}

# NET DRIVERS
proc driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    if {![info exists ::drivers($net)]} {
        set ::drivers($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set ::drivers($net) [$iterm getInst]
                break
            }
        }
    }
    return $::drivers($net)
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# COMBINATIONAL LOGIC BY UNIT
# Synthesized logic carries no unit name. Each cell goes to the unit of the nearest
# register or memory in its fanout: a breadth-first walk back from register data,
# scan and enable pins and memory inputs, one level of cells at a time, where the
# first endpoint to reach a cell takes it. Flow-inserted cells are walked through
# but keep their own class. Logic that reaches only output ports goes to ports.
proc walk {frontier} {
    while {[llength $frontier]} {
        set next {}
        foreach {iterm unit} $frontier {
            set inst [driver [$iterm getNet]]
            if {$inst eq "" || [info exists ::owner($inst)]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getName] in $::tie_masters} continue
            set ::owner($inst) $unit
            foreach pin [signal_inputs $inst] {
                lappend next $pin $unit
            }
        }
        set frontier $next
    }
}

set frontier {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [plain [$inst getName]]]
    if {$unit eq "" || !([$master isBlock] || [$master isSequential])} continue
    foreach iterm [signal_inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[string match *CLK* $pin] || $pin eq "RESET_B"} continue
        lappend frontier $iterm $unit
    }
}
walk $frontier

set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_pin([$iterm getInst]) 1
        }
    }
}
# The walk from a port starts at the driver of the port's net.
foreach inst [array names port_pin] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getName] in $tie_masters} continue
    if {![info exists owner($inst)]} {
        set owner($inst) ports
        foreach pin [signal_inputs $inst] {
            lappend frontier $pin ports
        }
    }
}
walk $frontier

foreach inst $combinational {
    set unit unreached
    if {[info exists owner($inst)]} {
        set unit $owner($inst)
    }
    tally $unit.logic $original_size($inst)
}

# REBUFFERS BY NET
# Each repair buffer tree is followed back through single-input cells to the
# net's source: a tie cell, the scan enable port, or logic. The source net is
# returned with it, so that the nets can be counted.
proc source_of {inst} {
    set seen {}
    set net ""
    while {1} {
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || $inst in $seen} {
            return [list logic $net]
        }
        lappend seen $inst
        set net [[lindex $inputs 0] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [expr {[$bterm getName] eq "scan_en" ? "scan_enable" : "logic"}] $net]
            }
        }
        set next [driver $net]
        if {$next eq ""} {
            return [list logic $net]
        }
        set master [[$next getMaster] getName]
        if {$master eq [lindex $::tie_high 0]} {
            return [list tie_high $net]
        }
        if {$master eq [lindex $::tie_low 0]} {
            return [list tie_low $net]
        }
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
            return [list logic $net]
        }
        set inst $next
    }
}

foreach inst $rebuffers {
    lassign [source_of $inst] source net
    tally rebuffer.$source [area [$inst getMaster]]
    set source_nets($source,$net) 1
}

# REPORT
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
proc share {value} {
    expr {$::rows > 0 ? 100.0 * $value / $::rows : 0.0}
}

set order {}
foreach unit $units {
    lappend order $unit.registers $unit.logic
}
lappend order ports.logic unreached.logic scan_swap setup_sizing clock_tree hold rebuffer.tie_high rebuffer.tie_low \
    rebuffer.scan_enable rebuffer.logic fanout max_cap load_slew input_port output_port split wire tie other

# The scan and sizing rows hold area differences, not cells of their own.
set sum_cells 0
set sum_area 0.0
foreach class $order {
    if {![dict exists $cells $class]} {
        tally $class 0.0 0
    }
    set class_area [dict get $areas $class]
    puts [format "AREA %-26s %7d %12.1f %6.2f%%" $class [dict get $cells $class] $class_area [share $class_area]]
    if {$class ni {scan_swap setup_sizing}} {
        incr sum_cells [dict get $cells $class]
    }
    set sum_area [expr {$sum_area + $class_area}]
}
puts [format "AREA %-26s %7d %12.1f %6.2f%%" total $sum_cells $sum_area [share $sum_area]]
puts [format "AREA_CELLS %d cells %.1f um2 in %.1f um2 of rows, %.2f%%" $total_cells $total_area $rows [share $total_area]]
foreach source {tie_high tie_low scan_enable logic} {
    puts "AREA_NETS rebuffer.$source [llength [array names source_nets $source,*]] source nets"
}
puts [format "AREA_REMOVED %d synthesized cells %.1f um2 not in the layout" $removed_cells $removed_area]

if {$sum_cells != $total_cells || abs($sum_area - $total_area) > 0.1} {
    puts [format "AREA FAIL classes sum to %d cells %.1f um2, the layout holds %d cells %.1f um2" \
        $sum_cells $sum_area $total_cells $total_area]
    exit 1
}
puts "AREA PASS"
