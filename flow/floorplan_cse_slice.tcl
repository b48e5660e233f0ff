# FRAME MACROS AND BANKS
# Lane, role and bank come from the instance path; without one, the name order decides.
set frame_macros [macros_of RM_IHPSG13_1P_256x64*]
set bank_macros [macros_of RM_IHPSG13_1P_512x64*]
set macro_width [expr {[[[lindex $frame_macros 0] getMaster] getWidth] / double($dbu)}]

set position 0
foreach inst $frame_macros {
    set name [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
        set lane [expr {$position / 2}]
    }
    if {![regexp {mem_([ab])[^a-z]} $name -> role]} {
        set role [expr {$position % 2 ? "a" : "b"}]
    }
    set frame($lane,$role) $inst
    incr position
}
set lanes [expr {[llength $frame_macros] / 2}]

set position 0
foreach inst $bank_macros {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
        set index $position
    }
    set bank($index) $inst
    incr position
}

# BAND SHARES
# Each band gets the share of the named cells that belong to it.
set bands {lane0 accumulator}
if {$lanes > 1} {
    lappend bands lane1
}
foreach band $bands {
    set band_area($band) 0.0
}
set unmatched 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set owner ""
    set name [string map {\\ "" \[ "" \] ""} [$inst getName]]
    foreach band $bands {
        foreach pattern $band_patterns($band) {
            if {[string match $pattern $name]} {
                set owner $band
                break
            }
        }
        if {$owner ne ""} break
    }
    if {$owner eq ""} {
        set unmatched [expr {$unmatched + $area}]
    } else {
        set band_area($owner) [expr {$band_area($owner) + $area}]
    }
}
set matched [expr {[tcl::mathop::+ {*}[lmap band $bands { set band_area($band) }]]}]
foreach band $bands {
    if {$matched > 0.0} {
        set share($band) [expr {$band_area($band) / $matched}]
    } else {
        set share($band) [expr {$band_default_share($band) / [tcl::mathop::+ {*}[lmap b $bands { set band_default_share($b) }]]}]
    }
}

# STACK
# South to north, each lane's band lies between its two frame macros, whose pins
# face it; banks sit back to back with the frame macros around the accumulator band.
set stack [list \
    [list macro $frame(0,b) MX] [list band lane0] [list macro $frame(0,a) R0] \
    [list macro $bank(0) MX] [list band accumulator] [list macro $bank(1) R0]]
if {$lanes > 1} {
    lappend stack [list macro $frame(1,b) MX] [list band lane1] [list macro $frame(1,a) R0]
}

# FROZEN OUTLINE
# The outline stands as it was frozen with the RTL. The bands then share the
# largest row area whose stack fits the frozen height, and the last macro moves
# up to the outline's edge. The top's netlist is not read then, so that a change
# of the top's RTL leaves the slice's layout as it is.
if {[info exists frozen_outline($level)]} {
    lassign $frozen_outline($level) width frozen_height
    set low 0.0
    set high [expr {2.0 * $row_area_needed}]
    for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex [slice_stack $width $stack $middle] 0] <= $frozen_height + 1e-6} {
            set low $middle
        } else {
            set high $middle
        }
    }
    lassign [slice_stack $width $stack $low] height macro_places band_places
    lassign [lindex $macro_places end] inst x last_y orient
    lset macro_places end [list $inst $x [expr {$last_y + $frozen_height - $height}] $orient]
    puts [format "FLOORPLAN frozen outline %.2f x %.2f um: rows for %.0f um2 where %.0f are needed" \
        $width $frozen_height $low $row_area_needed]
    set height $frozen_height
} else {

    # WIDTH
    # The smallest slice whose row of four, under the top's own band, reaches the
    # least aspect ratio; the top's cells come from its synthesized netlist.
    lassign [netlist_area $::env(TOP_NETLIST)] top_cells top_scan top_final top_row_area
    puts [format "FLOORPLAN top cells %.0f um2, scan adds %.0f, final estimate %.0f, rows needed %.0f" \
        $top_cells $top_scan $top_final $top_row_area]
    lassign [derive_slice_width $stack $row_area_needed $top_row_area] width height top
    lassign [slice_stack $width $stack $row_area_needed] height macro_places band_places
    puts [format "FLOORPLAN top foreseen %.2f x %.2f um, aspect %.3f, area %.3f mm2, slice pitch %.2f, channel %.2f, strap pitch %.2f" \
        [dict get $top width] [dict get $top height] [dict get $top aspect] \
        [expr {[dict get $top width] * [dict get $top height] / 1e6}] \
        [dict get $top pitch] [dict get $top channel] [dict get $top strap]]
}
foreach band $band_places {
    lassign $band what rows start end
    puts [format "FLOORPLAN band %s share %.3f rows %d from %.2f to %.2f" $what $share($what) $rows $start $end]
}
set side_width [expr {($width - $macro_width) / 2 - $channel_width}]
puts [format "FLOORPLAN slice %.2f x %.2f um, side strips %.2f um, area %.3f mm2" \
    $width $height $side_width [expr {$width * $height / 1e6}]]

# OUTLINE
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
make_layer_tracks

foreach place $macro_places {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows go wherever a macro, its channels or its pin halo stand. The channels carry
# wires only, so they are also marked as blockages beside every macro, and into
# the bands by the mouth clearance.
cut_rows -halo_width_x $macro_halo_x -halo_width_y [expr {$pin_halo - 0.01}]
foreach place $macro_places {
    set box [[lindex $place 0] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
    set low [expr {max(0.0, $y0 - $mouth_clearance)}]
    set high [expr {min($height, $y1 + $mouth_clearance)}]
    create_blockage -region [list [expr {max(0.0, $x0 - $channel_width)}] $low $x0 $high]
    create_blockage -region [list $x1 $low [expr {min($width, $x1 + $channel_width)}] $high]
}

# PIN EDGES
# Each macro's pins leave its edge on Metal2 into the registers lined up along
# it; the first rows in front of the pin edge are kept free for those wires.
foreach place $macro_places {
    lassign $place inst x y orient
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$orient eq "R0"} {
        set edge [expr {[$box yMin] / double($dbu)}]
        set region [list $x0 [expr {max(0.0, $edge - $pin_edge_depth)}] $x1 $edge]
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        set region [list $x0 $edge $x1 [expr {min($height, $edge + $pin_edge_depth)}]]
    }
    create_blockage -region $region
}

# MOUTH CORNERS
# Wires from the channels turn into the bands beside each mouth, across the band's
# first rows. Those rows stay free of cells, so that they keep tracks for the
# turns.
foreach place $macro_places {
    set box [[lindex $place 0] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
    foreach {low high} [list [expr {max(0.0, $y0 - $corner_depth)}] $y0 $y1 [expr {min($height, $y1 + $corner_depth)}]] {
        if {$high - $low < 1.0} continue
        create_blockage -region [list $x0 $low [expr {$x0 + $corner_width}] $high]
        create_blockage -region [list [expr {$x1 - $corner_width}] $low $x1 $high]
    }
}
