# ANTENNA DIODES
# The router's antenna check reads neither a hardened slice's own wires and gates
# nor a memory's, so a wire into either can pass it and still break the rule in
# the GDS. A diode protects a gate only from the metal that joins it, and one
# beside a slice pin may be joined by a higher metal than the wire into the pin,
# so the gate behind the pin gets a diode of its own. Ahead of global routing:
#  - in the slice, one beside each gate input that a slice input drives;
#  - at the top, one beside each slice input and one beside each gate input that
#    a slice output drives;
#  - at both levels, one in front of each memory input pin that logic drives,
#    in the free rows of the memory's pin edge, fixed there.
# Sourced by the global route stage, with block, dbu and the route configuration.

set antenna_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$antenna_master getWidth]
set diodes 0

proc add_diode {prefix net x y {orient ""}} {
    set diode [odb::dbInst_create $::block $::antenna_master "${prefix}_diode_$::diodes"]
    if {$orient eq ""} {
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    } else {
        # The orientation first: the location then sets the lower left corner.
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
    }
    # A tie group's net stays untouched by the repairs; it takes its diode all the same.
    set untouched [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $untouched
    incr ::diodes
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

# GATES BEHIND THE SLICE INPUTS
if {$level eq $partition} {
    set gate_diodes 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            set box [$load getBBox]
            add_diode input $net [$box xCenter] [$box yCenter]
            incr gate_diodes
        }
    }
    puts "ROUTE $gate_diodes diodes beside the gate inputs that slice inputs drive"
}

# SLICE PINS AT THE TOP
if {$level ne $partition} {
    set pin_diodes 0
    set gate_diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set slice_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[set net [signal_net $iterm]] eq ""} continue
            set box [$iterm getBBox]
            set outside [expr {[$box yCenter] > [$slice_box yCenter] ? [$slice_box yMax] + 6 * $dbu : [$slice_box yMin] - 6 * $dbu}]
            if {[$iterm isInputSignal]} {
                add_diode slice $net [$box xCenter] $outside
                incr pin_diodes
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set load_box [$load getBBox]
                add_diode slice $net [$load_box xCenter] [$load_box yCenter]
                incr gate_diodes
            }
        }
    }
    puts "ROUTE $pin_diodes diodes beside slice inputs and $gate_diodes beside the gate inputs that slice outputs drive"
}

# MEMORY INPUTS
# Each diode goes to the free site nearest its pin in the rows of the pin edge's
# free band, the row nearest the edge first; a row further out costs its
# distance.
proc memory_band_rows {box pins_low} {
    set rows {}
    set depth [expr {round($::pin_edge_depth * $::dbu)}]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {$pins_low} {
            if {[$row_box yMax] > [$box yMin] || [$row_box yMax] <= [$box yMin] - $depth} continue
            set distance [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            if {[$row_box yMin] < [$box yMax] || [$row_box yMin] >= [$box yMax] + $depth} continue
            set distance [expr {[$row_box yMin] - [$box yMax]}]
        }
        lappend rows [list $distance $row]
    }
    return [lsort -integer -index 0 $rows]
}

# Sites that an instance already covers in a row, as taken(ROW,SITE).
proc mark_taken {row box} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} return
    set first [expr {int(floor(([$box xMin] - [$row_box xMin]) / double($site)))}]
    set last [expr {int(ceil(([$box xMax] - [$row_box xMin]) / double($site))) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set ::taken($row,$index) 1
    }
}

# A memory input tied to a constant takes no diode of its own, at either level:
# its tie cell's drain diffusion is on its net (flow/ties.tcl), and diodes on
# all the slice's tied memory inputs would fill more of its rows than the
# 66.5% it may (runs/antenna_diodes.rst).
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in
            [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
            return 1
        }
    }
    return 0
}

set memory_diodes 0
set memory_tied 0
set memory_unplaced {}
set memory_bands {}
set softened 0
foreach memory [$block getInsts] {
    set master [$memory getMaster]
    if {![$master isBlock] || [$master getName] eq $partition} continue
    set box [$memory getBBox]
    set inputs {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} continue
        if {[tied $net]} {
            incr memory_tied
            continue
        }
        lappend inputs [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $net [[$iterm getMTerm] getName]]
    }
    if {[llength $inputs] == 0} continue
    set pins_low [expr {[lindex $inputs 0 1] < [$box yCenter]}]
    set rows [memory_band_rows $box $pins_low]
    set outer [expr {$pins_low ? [$box yMin] : [$box yMax]}]
    foreach entry $rows {
        set row_box [[lindex $entry 1] getBBox]
        set outer [expr {$pins_low ? min($outer, [$row_box yMin]) : max($outer, [$row_box yMax])}]
    }
    lappend memory_bands [expr {$pins_low ?
        [list [$box xMin] $outer [$box xMax] [$box yMin]] : [list [$box xMin] [$box yMax] [$box xMax] $outer]}]
    array unset taken
    foreach entry $rows {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        foreach inst [$block getInsts] {
            if {$inst eq $memory} continue
            set inst_box [$inst getBBox]
            if {[$inst_box xMax] <= [$row_box xMin] || [$inst_box xMin] >= [$row_box xMax]} continue
            mark_taken $row $inst_box
        }
    }
    foreach input [lsort -integer -index 0 $inputs] {
        lassign $input x y net pin
        set best ""
        foreach entry $rows {
            lassign $entry distance row
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set sites [expr {int(ceil($diode_width / double($site)))}]
            set count [$row getSiteCount]
            set want [expr {int(round(($x - [$row_box xMin] - $diode_width / 2.0) / double($site)))}]
            set reach [expr {int($memory_diode_reach * $dbu / $site)}]
            for {set step 0} {$step <= 2 * $reach} {incr step} {
                set start [expr {$want + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
                if {$start < 0 || $start + $sites > $count} continue
                set free 1
                for {set index $start} {$index < $start + $sites} {incr index} {
                    if {[info exists taken($row,$index)]} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {abs($start - $want) * $site + $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $start $sites]
                }
                break
            }
        }
        if {$best eq ""} {
            lappend memory_unplaced "[$memory getName]/$pin"
            continue
        }
        lassign $best cost row start sites
        for {set index $start} {$index < $start + $sites} {incr index} {
            set taken($row,$index) 1
        }
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        add_diode memory $net [expr {[$row_box xMin] + $start * $site}] [$row_box yMin] [$row getOrient]
        incr memory_diodes
    }
}
puts "ROUTE $memory_diodes diodes in front of memory inputs, [llength $memory_unplaced] without a free site, $memory_tied tied inputs without"

# The diodes' rows are free rows under placement blockages (the pin edge's and
# the mouth corners'), and the placement check holds a fixed cell under a hard
# blockage to be out of its rows. So each blockage is cut at the far side of
# those rows: the part over them becomes soft, the rest stays hard.
foreach band $memory_bands {
    lassign $band x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [[$blockage getBBox] getBox]
        set b0 [$box xMin]; set c0 [$box yMin]; set b1 [$box xMax]; set c1 [$box yMax]
        if {$b1 <= $x0 || $b0 >= $x1 || $c1 <= $y0 || $c0 >= $y1} continue
        odb::dbBlockage_destroy $blockage
        foreach {low high} [list $c0 [expr {min($c1, $y0)}] [expr {max($c0, $y1)}] $c1] {
            if {$high > $low} {
                odb::dbBlockage_create $block $b0 $low $b1 $high
            }
        }
        [odb::dbBlockage_create $block $b0 [expr {max($c0, $y0)}] $b1 [expr {min($c1, $y1)}]] setSoft
        incr softened
    }
}
puts "ROUTE $softened blockages softened over the diodes' rows"
if {[llength $memory_unplaced] > 0} {
    error "ROUTE memory inputs without a diode site: [lrange $memory_unplaced 0 9]"
}

global_connect
detailed_placement
