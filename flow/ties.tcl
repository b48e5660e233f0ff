# Tie nets reach the reset pin of every register and the memories' unused pins.

proc tie_nets {} {
    set tie_masters [list [lindex $::tie_high 0] [lindex $::tie_low 0]]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $tie_masters} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# A tie cell for each group of nearby loads. Loads are taken in bands of rows,
# left to right and back, so that each group's pins lie close together; the tie is
# put at the group's centre and legalized later. Cell and net get names of their
# own, since a netlist can't give both one name.
proc group_tie_loads {group_size band} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band_dbu [expr {round($band * $dbu)}]
    set ties 0
    set loads_total 0
    foreach net [tie_nets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set box [$iterm getBBox]
            set row [expr {[$box yCenter] / $band_dbu}]
            set x [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
            lappend loads [list $row $x [$box xCenter] [$box yCenter] $iterm]
        }
        set loads [lsort -integer -index 1 $loads]
        set loads [lsort -integer -index 0 $loads]
        set tie_inst [$driver getInst]
        set master [$tie_inst getMaster]
        set pin [[$driver getMTerm] getName]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $net
        for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
            set group [lrange $loads $first [expr {$first + $group_size - 1}]]
            set tie [odb::dbInst_create $block $master "tie_group$ties"]
            set tie_net [odb::dbNet_create $block "tie_group${ties}_net"]
            [$tie findITerm $pin] connect $tie_net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load row x center_x center_y iterm
                $iterm connect $tie_net
                incr sum_x $center_x
                incr sum_y $center_y
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
            incr ties
            incr loads_total [llength $group]
        }
    }
    puts "TIES $ties tie cells for $loads_total loads"
}
