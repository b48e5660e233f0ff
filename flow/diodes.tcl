# ANTENNA DIODES
# The router's antenna check reads neither a hardened slice's own wires and gates
# nor a memory's, so a wire into either can pass it and still break the rule in
# the GDS. A diode protects a gate only from the metal that joins it, and one
# beside a slice pin may be joined by a higher metal than the wire into the pin,
# so the gate behind the pin gets a diode of its own. A diode stands:
#  - in the slice, beside each gate input that a slice input drives;
#  - at the top, beside each slice input and beside each gate input that a
#    slice output drives;
#  - at both levels, in front of each memory input that logic drives, in the
#    free rows of the memory's pin edge, fixed there.
# place_diodes puts them in ahead of global routing. The repairs after it insert
# buffers, which can take a pin or gate to a net of its own without its diode,
# or put a new gate on a slice output; mend_diodes, after the last repair, adds
# a diode wherever one is missing.
# Sourced by the route stages, with block, dbu and the route configuration.

set antenna_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$antenna_master getWidth]
set diodes 0
foreach inst [$block getInsts] {
    if {[regexp {_diode_(\d+)$} [$inst getName] whole number]} {
        set diodes [expr {max($diodes, $number + 1)}]
    }
}

proc join_diode {diode net} {
    # A tie group's net stays untouched by the repairs; it takes its diode all the same.
    set untouched [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $untouched
}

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
    join_diode $diode $net
    incr ::diodes
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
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

# NEEDS
# Every pin or gate input that wants a diode, as {kind net x y memory}: kind is
# gate, slice or memory, x y the place of the pin in database units, memory the
# memory instance of a memory input.
proc diode_needs {} {
    set needs {}
    if {$::level eq $::partition} {
        foreach bterm [$::block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                if {[[[$load getInst] getMaster] getName] eq $::antenna_cell} continue
                set box [$load getBBox]
                lappend needs [list gate $net [$box xCenter] [$box yCenter] ""]
            }
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set slice [expr {[$master getName] eq $::partition}]
        set slice_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[set net [signal_net $iterm]] eq ""} continue
            set box [$iterm getBBox]
            if {!$slice} {
                if {[$iterm isInputSignal] && ![tied $net]} {
                    lappend needs [list memory $net [$box xCenter] [$box yCenter] $inst]
                }
                continue
            }
            if {[$iterm isInputSignal]} {
                set outside [expr {[$box yCenter] > [$slice_box yCenter] ?
                    [$slice_box yMax] + 6 * $::dbu : [$slice_box yMin] - 6 * $::dbu}]
                lappend needs [list slice $net [$box xCenter] $outside ""]
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                if {[[[$load getInst] getMaster] getName] eq $::antenna_cell} continue
                set load_box [$load getBBox]
                lappend needs [list gate $net [$load_box xCenter] [$load_box yCenter] ""]
            }
        }
    }
    return $needs
}

# MEMORY INPUTS
# Each diode goes to the free site nearest its pin in the rows of the pin edge's
# free band, within the memory's width, the row nearest the edge first; a row
# further out costs its distance.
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

# Diodes for one memory's inputs, each {net x y}, in its band; returns the band
# as {x0 y0 x1 y1} and appends inputs without a free site to ::memory_unplaced.
proc place_memory_diodes {memory inputs} {
    set box [$memory getBBox]
    set pins_low [expr {[lindex $inputs 0 2] < [$box yCenter]}]
    set rows [memory_band_rows $box $pins_low]
    set outer [expr {$pins_low ? [$box yMin] : [$box yMax]}]
    foreach entry $rows {
        set row_box [[lindex $entry 1] getBBox]
        set outer [expr {$pins_low ? min($outer, [$row_box yMin]) : max($outer, [$row_box yMax])}]
    }
    array unset ::taken
    foreach entry $rows {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        foreach inst [$::block getInsts] {
            if {$inst eq $memory} continue
            set inst_box [$inst getBBox]
            if {[$inst_box xMax] <= [$row_box xMin] || [$inst_box xMin] >= [$row_box xMax]} continue
            mark_taken $row $inst_box
        }
    }
    foreach input [lsort -integer -index 1 $inputs] {
        lassign $input net x y
        set best ""
        foreach entry $rows {
            lassign $entry distance row
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set sites [expr {int(ceil($::diode_width / double($site)))}]
            set count [$row getSiteCount]
            set want [expr {int(round(($x - [$row_box xMin] - $::diode_width / 2.0) / double($site)))}]
            set reach [expr {int($::memory_diode_reach * $::dbu / $site)}]
            for {set step 0} {$step <= 2 * $reach} {incr step} {
                set start [expr {$want + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
                if {$start < 0 || $start + $sites > $count} continue
                set left [expr {[$row_box xMin] + $start * $site}]
                if {$left < [$box xMin] || $left + $sites * $site > [$box xMax]} continue
                set free 1
                for {set index $start} {$index < $start + $sites} {incr index} {
                    if {[info exists ::taken($row,$index)]} { set free 0; break }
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
            lappend ::memory_unplaced "[$memory getName] at [expr {$x / double($::dbu)}]"
            continue
        }
        lassign $best cost row start sites
        for {set index $start} {$index < $start + $sites} {incr index} {
            set ::taken($row,$index) 1
        }
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        add_diode memory $net [expr {[$row_box xMin] + $start * $site}] [$row_box yMin] [$row getOrient]
    }
    return [expr {$pins_low ?
        [list [$box xMin] $outer [$box xMax] [$box yMin]] : [list [$box xMin] [$box yMax] [$box xMax] $outer]}]
}

# The diodes' rows are free rows under placement blockages (the pin edge's and
# the mouth corners'), and the placement check holds a fixed cell under a hard
# blockage to be out of its rows. So each blockage is cut at the far side of
# those rows: the part over them becomes soft, the rest stays hard.
proc soften_bands {bands} {
    set softened 0
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        foreach blockage [$::block getBlockages] {
            if {[$blockage isSoft]} continue
            set box [[$blockage getBBox] getBox]
            set b0 [$box xMin]; set c0 [$box yMin]; set b1 [$box xMax]; set c1 [$box yMax]
            if {$b1 <= $x0 || $b0 >= $x1 || $c1 <= $y0 || $c0 >= $y1} continue
            odb::dbBlockage_destroy $blockage
            foreach {low high} [list $c0 [expr {min($c1, $y0)}] [expr {max($c0, $y1)}] $c1] {
                if {$high > $low} {
                    odb::dbBlockage_create $::block $b0 $low $b1 $high
                }
            }
            [odb::dbBlockage_create $::block $b0 [expr {max($c0, $y0)}] $b1 [expr {min($c1, $y1)}]] setSoft
            incr softened
        }
    }
    return $softened
}

# With mend, each memory input keeps the nearest memory input's diode on its net
# within the reach; the others, which a repair's buffer left behind or left
# twice on one net, are spare, as {diode x y}. Returns {kept spare}, kept a
# dict from the index of each memory need that has its diode.
proc memory_diodes_in_use {needs reach} {
    set kept [dict create]
    set used [dict create]
    set index -1
    foreach need $needs {
        incr index
        lassign $need kind net x y
        if {$kind ne "memory"} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match memory_diode_* [$inst getName]] || [dict exists $used $inst]} continue
            set box [$iterm getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
                set nearest [list $inst $distance]
            }
        }
        if {$nearest ne ""} {
            dict set used [lindex $nearest 0] 1
            dict set kept $index [lindex $nearest 1]
        }
    }
    set spare {}
    foreach inst [$::block getInsts] {
        if {![string match memory_diode_* [$inst getName]] || [dict exists $used $inst]} continue
        set box [[$inst findITerm A] getBBox]
        lappend spare [list $inst [$box xCenter] [$box yCenter]]
    }
    return [list $kept $spare]
}

# Adds the diodes that the needs ask for, or with mend those whose net has no
# diode within the reach of the need's place; with mend, a memory input without
# one takes the nearest spare memory diode within the reach, joined to its net,
# before a new one, and the spare diodes that none took are removed. Returns the
# count of diodes added or joined anew.
proc diodes_for {needs mend} {
    set reach [expr {$::diode_mend_reach * $::dbu}]
    set farthest 0
    set ::memory_unplaced {}
    set added 0
    set memory_inputs [dict create]
    set counts [dict create gate 0 slice 0 memory 0]
    set kept [dict create]
    set strays {}
    if {$mend} {
        lassign [memory_diodes_in_use $needs $reach] kept strays
    }
    set rejoined 0
    set index -1
    foreach need $needs {
        incr index
        lassign $need kind net x y memory
        if {$mend && $kind eq "memory" && [dict exists $kept $index]} {
            set farthest [expr {max($farthest, [dict get $kept $index])}]
            continue
        }
        if {$mend && $kind ne "memory"} {
            set nearest ""
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} continue
                set box [$iterm getBBox]
                set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest ne "" && $nearest <= $reach} {
                set farthest [expr {max($farthest, $nearest)}]
                continue
            }
        }
        if {$kind eq "memory" && [llength $strays] > 0} {
            set best -1
            set best_distance 0
            for {set spare 0} {$spare < [llength $strays]} {incr spare} {
                lassign [lindex $strays $spare] diode dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
                    set best $spare
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                set diode [lindex $strays $best 0]
                [$diode findITerm A] disconnect
                join_diode $diode $net
                set strays [lreplace $strays $best $best]
                incr rejoined
                incr added
                continue
            }
        }
        dict incr counts $kind
        if {$kind eq "memory"} {
            dict lappend memory_inputs $memory [list $net $x $y]
            continue
        }
        add_diode [expr {$::level eq $::partition ? "input" : "slice"}] $net $x $y
        incr added
    }
    # The spare diodes that no memory input took protect only gates that the
    # router's own check sees, and go.
    foreach stray $strays {
        odb::dbInst_destroy [lindex $stray 0]
    }
    set bands {}
    dict for {memory inputs} $memory_inputs {
        lappend bands [place_memory_diodes $memory $inputs]
        incr added [llength $inputs]
    }
    set softened [soften_bands $bands]
    incr added -[llength $::memory_unplaced]
    puts "ROUTE [expr {$mend ? "mended" : "placed"}] $added diodes: [dict get $counts gate] beside gate inputs,\
        [dict get $counts slice] beside slice inputs, [dict get $counts memory] in front of memory inputs;\
        $softened blockages softened, $rejoined spare diodes joined to memory inputs,\
        [llength $strays] removed[expr {$mend ? [format "; the others' diodes lie within %.2f um" [expr {$farthest / double($::dbu)}]] : ""}]"
    if {[llength $::memory_unplaced] > 0} {
        error "ROUTE memory inputs without a diode site: [lrange $::memory_unplaced 0 9]"
    }
    return $added
}

proc place_diodes {} {
    set added [diodes_for [diode_needs] 0]
    global_connect
    detailed_placement
    return $added
}

proc mend_diodes {} {
    set added [diodes_for [diode_needs] 1]
    if {$added > 0} {
        global_connect
        detailed_placement
    }
    return $added
}
