set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $signal_layers($level) lowest highest

# CAPACITY
# The whole die takes the wire-only share; rows take their own, by region. At the
# slice the channels beside the macros and their mouths, which the floorplan keeps
# free of cells, stay wire-only.
set_global_routing_layer_adjustment $lowest-$highest $wire_only_adjustment
set channels {}
set mouths {}
set row_regions {}
if {$level eq $partition} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
        lappend channels [list $y0 $y1]
        foreach {left right} [list [expr {max(0.0, $x0 - $channel_width)}] $x0 $x1 [expr {min($die_width, $x1 + $channel_width)}]] {
            lappend mouths [list $left [expr {$y0 - $mouth_clearance}] $right $y0]
            lappend mouths [list $left $y1 $right [expr {$y1 + $mouth_clearance}]]
        }

        # Strips of rows beside the macros, outside the channels
        if {$x0 - $channel_width > 1.0} {
            lappend row_regions [list 0 $y0 [expr {$x0 - $channel_width}] $y1]
            lappend row_regions [list [expr {$x1 + $channel_width}] $y0 $die_width $y1]
        }
    }
    set channels [lsort -real -index 0 $channels]
}

# The bands' rows, less the channel mouths
proc subtract {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut c0 d0 c1 d1
    if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$d0 > $y0} { lappend pieces [list $x0 $y0 $x1 $d0] }
    if {$d1 < $y1} { lappend pieces [list $x0 $d1 $x1 $y1] }
    if {$c0 > $x0} { lappend pieces [list $x0 [expr {max($y0, $d0)}] $c0 [expr {min($y1, $d1)}]] }
    if {$c1 < $x1} { lappend pieces [list $c1 [expr {max($y0, $d0)}] $x1 [expr {min($y1, $d1)}]] }
    return $pieces
}
set bands {}
set y 0.0
foreach span $channels {
    lassign $span low high
    if {$low > $y + 0.01} {
        lappend bands [list 0 $y $die_width $low]
    }
    set y [expr {max($y, $high)}]
}
if {$die_height > $y + 0.01} {
    lappend bands [list 0 $y $die_width $die_height]
}

# The legalizer keeps cells out of every placement blockage, also out of those
# with a density limit, so the rows in front of the macros' pin edges and at the
# mouth corners hold no pins and stay wire-only, as the mouths do.
set cell_free $mouths
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend cell_free [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
foreach cut $cell_free {
    set bands [concat {*}[lmap band $bands { subtract $band $cut }]]
}
lappend row_regions {*}$bands
foreach layer {Metal2 Metal3} {
    if {$level eq $partition} {
        foreach region $row_regions {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $row_adjustment($level,$layer)
        }
    } else {
        set_global_routing_layer_adjustment $layer $row_adjustment($level,$layer)
    }
}
