source flow/config/common.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set corner $::env(CORNER)

# LIBRARIES
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
if {$view eq $top_level} {
    read_liberty $::env(BLOCK_LIB)
}

# PARASITICS
# A file whose capacitance unit is not sign-off's scale for the session's
# corner is another corner's copy or the nominal extraction.
proc read_corner_spef {file args} {
    set handle [open $file]
    set head [read $handle 4096]
    close $handle
    set scale none
    regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $head -> scale
    if {![string is double -strict $scale] || abs($scale - $::signoff_cap_scale($::corner)) > 1e-6} {
        error "$file is not the $::corner copy of the extraction: capacitance unit $scale PF, sign-off's scale $::signoff_cap_scale($::corner)"
    }
    read_spef {*}$args $file
}

# DESIGN
# A level comes from its final database; the flat view joins the top's netlist
# and the slice's, and each slice instance gets the slice's parasitics.
if {$view eq "flat"} {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $top_level
    read_corner_spef $::env(SPEF)
    foreach instance $::env(BLOCK_INSTANCES) {
        read_corner_spef $::env(BLOCK_SPEF) -path $instance
    }
} else {
    read_db $::env(DATABASE)
    read_corner_spef $::env(SPEF)
}
report_parasitic_annotation

# FAULT
# Self test only, on the copy in memory: a delay cell ahead of one register's
# clock pin, or one memory's clock pin moved onto a register's leaf net.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault ne ""} {
    set block [ord::get_db_block]
    set flops [lsort [lmap pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] in $sram_masters} continue
        get_full_name $pin
    }]]
    set register_pin [lindex $flops [expr {[llength $flops] / 2}]]
    switch $fault {
        register {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $register_pin] \
                -buffer_name clock_check_fault -net_name clock_check_fault
            puts "CLOCK_CHECK fault register: a delay cell ahead of $register_pin"
        }
        memory {
            set memories [lsort [lmap inst [$block getInsts] {
                if {[[$inst getMaster] getName] ni $sram_masters} continue
                $inst getName
            }]]
            set memory [$block findInst [lindex $memories 0]]
            set register [$block findInst [file dirname $register_pin]]
            set leaf_net [[$register findITerm [file tail $register_pin]] getNet]
            set iterm [$memory findITerm A_CLK]
            $iterm disconnect
            $iterm connect $leaf_net
            puts "CLOCK_CHECK fault memory: [$memory getName]/A_CLK on the leaf net of $register_pin"
        }
        default {
            error "unknown fault $fault"
        }
    }
}

# CONSTRAINTS
# The final layouts carry their trees, so every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ARRIVAL
# Midway between early and late, as the port budgets count it: the derates are
# symmetric, so this is the arrival without variation.
proc arrival {pin edge offset} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
        return ""
    }
    expr {($early + $late) / 2 - $offset}
}

proc group_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::block_instances} {
        return $first
    }
    return own
}
set block_instances [expr {$view eq "flat" ? $::env(BLOCK_INSTANCES) : {}}]

proc summary {label clock group values} {
    set count [llength $values]
    if {!$count} {
        puts "CLOCK_CHECK $label $clock $group 0"
        return ""
    }
    set times [lmap pair $values { lindex $pair 1 }]
    set sorted [lsort -real -index 1 $values]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts [format "CLOCK_CHECK %s %s %s %d %.4f %.4f %.4f %s %s" $label $clock $group $count \
        [lindex $sorted 0 1] $mean [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]]
    return $mean
}

# SINKS BY CLOCK
# Registers are the edge-triggered cells; memories, slices, clock gates and
# latches are counted apart. A falling-edge register counts from the fall.
set missing 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
    set registers [dict create own {}]
    set memories {}
    set block_pins {}
    set falling 0
    foreach edge {rise fall} offset [list $rise $fall] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set instance [get_property $pin instance]
            set master [get_property $instance ref_name]
            set pin_name [get_full_name $pin]
            set time [arrival $pin $edge $offset]
            if {$time eq ""} {
                incr missing
                puts "CLOCK_CHECK no_arrival $name $pin_name"
                continue
            }
            if {$master in $sram_masters} {
                lappend memories [list $pin_name $time]
            } elseif {$master eq $partition} {
                lappend block_pins [list $pin_name $time]
            } else {
                dict lappend registers [group_of $pin_name] [list $pin_name $time]
                if {$edge eq "fall"} {
                    incr falling
                }
            }
        }
    }
    puts "CLOCK_CHECK falling $name $falling"

    # REGISTERS
    # In the flat view each slice instance and the top's own registers form a
    # group, then the four slices together, then all five.
    set means [dict create]
    set slices {}
    set everything {}
    dict for {group values} $registers {
        dict set means $group [summary registers $name $group $values]
        if {$group ne "own"} {
            lappend slices {*}$values
        }
        lappend everything {*}$values
    }
    if {$view eq "flat"} {
        summary registers $name slices $slices
        summary registers $name all $everything
    }

    # MEMORIES
    # Each against its own level's registers' mean.
    foreach pair $memories {
        lassign $pair pin_name time
        set group [group_of $pin_name]
        set mean [expr {[dict exists $means $group] ? [dict get $means $group] : ""}]
        if {$mean eq ""} {
            puts [format "CLOCK_CHECK memory %s %s %s %.4f none" $name $group $pin_name $time]
            continue
        }
        puts [format "CLOCK_CHECK memory %s %s %s %.4f %.4f" $name $group $pin_name $time [expr {$mean - $time}]]
    }

    # SLICE PINS
    foreach pair $block_pins {
        lassign $pair pin_name time
        puts [format "CLOCK_CHECK block_pin %s %s %.4f" $name $pin_name $time]
    }
}
set memory_count 0
foreach master $sram_masters {
    incr memory_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
}
puts "CLOCK_CHECK memory_instances $memory_count"
puts "CLOCK_CHECK latches [llength [all_registers -level_sensitive -clock_pins]]"
puts "CLOCK_CHECK no_arrival_count $missing"

# CLOCK NETWORK
# Every pin from each clock port through buffers, inverters and clock gates to
# the sinks, with the clock gates' own clock pins.
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
}
set visited [dict create]
set network_pins {}
set gates [dict create]
set frontier [lmap source $sources { get_nets -quiet -of_objects $source }]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set load_name [get_full_name $load]
            if {[dict exists $visited $load_name] || [get_property $load direction] ne "input"} continue
            dict set visited $load_name 1

            # A slice's clock port in the flat view leads to its own net inside.
            if {[get_property $load is_hierarchical]} {
                lappend next [get_nets -quiet $load_name]
                continue
            }
            lappend network_pins $load
            set instance [get_property $load instance]
            set cell [get_property $instance liberty_cell]
            if {$cell eq "" || [get_property $instance ref_name] in [concat $sram_masters $partition]} continue
            set gate [get_property $cell is_clock_gate]
            if {$gate && [get_property $load is_clock]} {
                set time [arrival $load rise 0]
                if {$time ne ""} {
                    dict lappend gates [get_name [lindex [get_property $load clocks] 0]] [list $load_name $time]
                }
            } elseif {$gate || [get_property $cell is_sequential]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                lappend network_pins $output
                lappend next [get_nets -quiet -of_objects $output]
            }
        }
    }
    set frontier $next
}
dict for {clock values} $gates {
    summary gates $clock all $values
}

# CLOCK NETWORK SLEW
# The constraints set no clock-path slew limit, so this is a figure.
set worst ""
set worst_slew -1
foreach pin [concat $sources $network_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst_slew $slew
        set worst [get_full_name $pin]
    }
}
puts [format "CLOCK_CHECK slew %d %.4f %s" [llength $network_pins] $worst_slew $worst]
puts "CLOCK_CHECK done"
