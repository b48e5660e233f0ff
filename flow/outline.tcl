# Outline of both levels from the synthesized cell areas. The slice width is the
# smallest that brings the top's aspect ratio into its range, which also gives the
# smallest die, since a wider slice only adds rows beside the macros.

# SITE
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    }
}

# CELL AREA OF A NETLIST
# Cells of the synthesized netlist, with what the scan swap will add and the
# allowance for tree and repair cells.
proc netlist_area {file} {
    set counts [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(sg13g2_[A-Za-z0-9_]+)\s} $line -> master]} {
            dict incr counts $master
        }
    }
    close $handle
    set cells 0.0
    set scan 0.0
    dict for {name count} $counts {
        set area [master_area $name]
        set cells [expr {$cells + $count * $area}]
        if {[dict exists $::scan_masters $name]} {
            set growth [expr {[master_area [dict get $::scan_masters $name]] - $area}]
            set scan [expr {$scan + $count * $growth}]
        }
    }
    set final [expr {($cells + $scan) * (1.0 + $::growth_allowance)}]
    return [list $cells $scan $final [expr {$final / $::utilization_target}]]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell view for $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# SLICE PITCH
# Slices stand one pitch apart, and the pitch holds a whole number of TopMetal1
# strap pitches, so the top's straps land on every slice's pins. The strap pitch
# is the nearest to its target that is a whole number of sites, so that slices
# stay on the top's site grid; the channel takes the rest.
proc slice_pitch {slice_width} {
    set least [expr {$slice_width + $::slice_channel_least}]
    set straps [expr {max(1, round($least / $::strap_pitch_target))}]
    set strap [expr {ceil($least / $straps / $::site_width - 1e-6) * $::site_width}]
    set pitch [expr {$straps * $strap}]
    list $pitch $strap [expr {$pitch - $slice_width}] $straps
}

# SLICE STACK
# South to north, each lane's band between its two frame macros, whose pins face
# it; the banks back to back around the accumulator band. Side strips of rows
# outside the channels run the whole height beside the macros, and the bands take
# what they leave of the rows needed, by their shares.
proc slice_stack {width stack row_area} {
    set side [expr {$width - $::macro_width - 2 * $::channel_width}]
    set macro_height 0.0
    set band_count 0
    foreach item $stack {
        lassign $item kind what
        if {$kind eq "macro"} {
            set macro_height [expr {$macro_height + [lindex [master_size [[$what getMaster] getName]] 1]}]
        } else {
            incr band_count
        }
    }
    set beside [expr {$side * ($macro_height + 2 * $band_count * $::pin_halo)}]
    set band_area [expr {max(0.0, $row_area - $beside)}]

    set y 0.0
    set after_band 0
    set places {}
    set bands {}
    foreach item $stack {
        lassign $item kind what orient
        if {$kind eq "band"} {
            set rows [expr {max($::min_band_rows, int(ceil($band_area * $::share($what) / $width / $::row_height)))}]
            set start [snap_up [expr {$y + $::pin_halo}] $::row_height]
            set y [expr {$start + $rows * $::row_height}]
            lappend bands [list $what $rows $start $y]
            set after_band 1
        } else {
            if {$after_band} {
                set y [expr {$y + $::pin_halo}]
            }
            lappend places [list $what [expr {$side / 2 + $::channel_width}] $y $orient]
            set y [expr {$y + [lindex [master_size [[$what getMaster] getName]] 1]}]
            set after_band 0
        }
    }

    # The outline ends on a row edge: the last macro moves up to it.
    set height [snap_up $y $::row_height]
    lassign [lindex $places end] inst x last_y orient
    lset places end [list $inst $x [expr {$last_y + $height - $y}] $orient]
    list $height $places $bands
}

# TOP OUTLINE
# A port strip under the slices, the slices, then the top's own rows and its
# memories along the north edge. The height is the least that this stack and the
# widest aspect ratio allow.
proc top_outline {slice_width slice_height top_row_area} {
    lassign [slice_pitch $slice_width] pitch strap channel
    set width [expr {4 * $pitch - $channel}]
    set memory_height [lindex [master_size [lindex $::sram_masters 2]] 1]
    set strip_height [expr {$::port_strip_rows * $::row_height}]
    set slice_y [expr {$strip_height + $::top_pin_halo}]
    set slice_top [expr {$slice_y + $slice_height}]
    set band_rows [expr {int(ceil($top_row_area / $width / $::row_height))}]
    set band_start [snap_up [expr {$slice_top + $::top_pin_halo}] $::row_height]
    set least [expr {$band_start + $band_rows * $::row_height + $::top_pin_halo + $memory_height}]
    set height [snap_up [expr {max($least, $width / $::aspect_max)}] $::row_height]
    dict create width $width height $height aspect [expr {$width / $height}] pitch $pitch \
        strap $strap channel $channel slice_y $slice_y band_rows $band_rows least $least
}

# SLICE WIDTH
# From the macro stack's own width, on a grid of two sites, upward two sites at a
# time, to the first width whose top reaches the least aspect ratio.
proc derive_slice_width {stack slice_row_area top_row_area} {
    set width [snap_up [expr {$::macro_width + 2 * $::channel_width}] [expr {2 * $::site_width}]]
    while {1} {
        lassign [slice_stack $width $stack $slice_row_area] height
        set top [top_outline $width $height $top_row_area]
        if {[dict get $top aspect] >= $::aspect_min || $width > 4 * $::macro_width} {
            return [list $width $height $top]
        }
        set width [expr {$width + 2 * $::site_width}]
    }
}
