# MEMORY CLOCK BRANCH
# Procedures shared by the tree stage, which builds and trims the branch on
# placement estimates, and the detailed route stage, which trims it again on
# extracted wires.

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "no clock arrival at $pin"
    }
    expr {($low + $high) / 2}
}

# How much earlier than the registers' mean the memory pin is clocked.
proc earliness {iterm corner} {
    expr {$::register_latency($corner) - [clock_arrival [pin_name $iterm] $corner]}
}

proc report_memory_clocks {label} {
    foreach corner $::corners {
        puts [format "CLOCK %s %s registers' mean latency %.3f ns, memories earlier by %s ns" $label $corner \
            $::register_latency($corner) [join [lmap iterm $::memory_pins { format %.3f [earliness $iterm $corner] }] " "]]
    }
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return NULL
}

# The memories' clock pins, each behind its own leaf buffer of the branch.
proc find_memory_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        foreach iterm [$inst getITerms] {
            set driver [driver_of $iterm]
            if {$driver ne "NULL" && [string match memory_clock_leaf* [[$driver getInst] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# A trim buffer is taken out by moving its loads to its input net.
proc remove_trim {trim} {
    set input [[$trim findITerm A] getNet]
    set output [[$trim findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $trim} continue
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
}

# Each memory outside the window around the target on the current parasitics
# is moved towards it: one too early gets as many trim buffers by its leaf
# buffer as its distance asks at the given delay of one; one too late loses
# the trim buffer ahead of its leaf, whatever that one's wire added, and a
# later round adds back what it overshot. Returns the number of edits.
proc retrim_memory_clocks {tolerance trim_delay} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set edits 0
    foreach iterm $::memory_pins {
        set early [earliness $iterm slow]
        if {abs($early - $::memory_early_target) <= $tolerance} continue
        set leaf [[driver_of $iterm] getInst]
        if {$early > $::memory_early_target} {
            set steps [expr {max(1, int(round(($early - $::memory_early_target) / $trim_delay)))}]
            lassign [$leaf getLocation] x y
            for {set step 0} {$step < $steps} {incr step} {
                insert_buffer -buffer_cell $::memory_delay_cell -load_pins [list "[$leaf getName]/A"] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name memory_clock_trim -net_name memory_clock_trim
                incr edits
            }
            puts [format "CLOCK memory %s %.3f ns early, %d trim buffers added" [pin_name $iterm] $early $steps]
        } else {
            set driver [driver_of [$leaf findITerm A]]
            if {$driver eq "NULL" || ![string match memory_clock_trim* [[$driver getInst] getName]]} {
                puts [format "CLOCK memory %s %.3f ns early, no trim buffer to take out" [pin_name $iterm] $early]
                continue
            }
            remove_trim [$driver getInst]
            incr edits
            puts [format "CLOCK memory %s %.3f ns early, one trim buffer taken out" [pin_name $iterm] $early]
        }
    }
    return $edits
}
