source [file join [file dirname [info script]] load.tcl]

# VIEWS FOR THE TOP
# The outline, pins and blockages come from the floorplan and grid; timing comes
# from the latest placed stage, one corner a session so that each view keeps its own
# clock-to-output.
set view $::env(VIEW)

# The blockage rectangle less a notch around each pin on the north and south
# edges, from the edge to just past the pin's inner end. The notch leaves the
# least spacing of the pin layers around the pin and no more: a wider one showed
# the top the slice's own wires beside the pins, and the top's GDS had shorts
# there.
set pin_clearance 0.22
proc notched_rects {rect pins} {
    lassign $rect x0 y0 x1 y1
    set low {}
    set high {}
    set low_depth $y0
    set high_depth $y1
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set span [list [expr {$px0 - $::pin_clearance}] [expr {$px1 + $::pin_clearance}]]
        if {$py0 - $y0 < $y1 - $py1} {
            lappend low $span
            set low_depth [expr {max($low_depth, $py1 + $::pin_clearance)}]
        } else {
            lappend high $span
            set high_depth [expr {min($high_depth, $py0 - $::pin_clearance)}]
        }
    }
    set rects [list [list $x0 $low_depth $x1 $high_depth]]
    foreach {spans bottom top} [list $low $y0 $low_depth $high $high_depth $y1] {
        if {$top <= $bottom} continue
        set x $x0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span left right
            if {$left > $x} {
                lappend rects [list $x $bottom $left $top]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} {
            lappend rects [list $x $bottom $x1 $top]
        }
    }
    lmap rect $rects { lmap value $rect { format %.3f $value } }
}
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

    # Only the supply straps, which are pins, use TopMetal1: take it out of the
    # blockages so that the top's straps can land on them. On the layers of the
    # signal pins, each pin gets a notch in the blockage, so that the top's wire
    # can reach it without touching the blockage.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notches [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend notches [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {$value / double($dbu)}
                }]
            }
        }
    }
    set file [open $out_dir/$level.lef]
    set text [read $file]
    close $file
    set obs [string first "\n  OBS" $text]
    set blockages "\n  OBS\n"
    foreach {whole layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $text $obs end]] {
        if {$layer eq "TopMetal1"} continue
        append blockages "    LAYER $layer ;\n"
        foreach rect [notched_rects [list $x0 $y0 $x1 $y1] [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]] {
            append blockages "     RECT  [join $rect { }] ;\n"
        }
    }
    append blockages "  END\nEND $level\n\nEND LIBRARY\n"
    set file [open $out_dir/$level.lef w]
    puts -nonewline $file "[string range $text 0 [expr {$obs - 1}]]$blockages"
    close $file
} else {
    if {[string match final* [file tail $input]]} {
        extract_wires
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -corner $view $out_dir/$level.$view.lib
}
