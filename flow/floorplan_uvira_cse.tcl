# SLICES
# Slices stand in a row along the south edge, ten strap pitches apart, so the
# channels between them are what the pitch leaves over.
set slices [macros_of $partition]
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set slice_pitch [expr {$slice_pitch_straps * $strap_pitch}]
set slice_channel [expr {$slice_pitch - $slice_width}]
if {$slice_channel < 0.0 || $slice_channel > 20.0} {
    error [format "channel between slices %.2f um is outside 0 to 20 um" $slice_channel]
}
set width [expr {[llength $slices] * $slice_pitch - $slice_channel}]

# The port strip holds the stream buffers under the slices.
set strip_height [expr {$port_strip_rows * $row_height}]
set slice_y [expr {$strip_height + $top_pin_halo}]
set slice_top [expr {$slice_y + $slice_height}]

# TOP BAND
# The top's own rows and its two memories fill the band above the slices. The
# outline is the lowest that the band and the aspect ratio allow.
set memories [macros_of RM_IHPSG13_1P_256x32*]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set band_rows [expr {int(ceil($row_area_needed / $width / $row_height))}]
set band_start [snap_up [expr {$slice_top + $top_pin_halo}] $row_height]
set least_height [expr {$band_start + $band_rows * $row_height + $top_pin_halo + $memory_height}]
set height [snap_up [expr {max($least_height, $width / $aspect_max)}] $row_height]
set aspect [expr {$width / $height}]
puts [format "FLOORPLAN top %.2f x %.2f um, aspect %.3f, channels %.2f um, band needs %.2f um" \
    $width $height $aspect $slice_channel [expr {$least_height - $slice_top}]]
if {$aspect < $aspect_min} {
    puts [format "FLOORPLAN aspect ratio %.3f is under %.2f: the slices are too tall for their row" $aspect $aspect_min]
}

# OUTLINE
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
make_layer_tracks

set position 0
foreach inst $slices {
    if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
        set index $position
    }
    set slice_x($index) [expr {$index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $slice_x($index) $slice_y] -orientation R0
    $inst setPlacementStatus FIRM
    incr position
}

# The memories meet in the middle of the north edge with their pins facing the band.
set memory_y [expr {$height - $memory_height}]
set memory_x [list [expr {$width / 2 - $top_macro_gap / 2 - $memory_width}] [expr {$width / 2 + $top_macro_gap / 2}]]
foreach inst $memories x $memory_x {
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation R0
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $slice_channel -halo_width_y [expr {$top_pin_halo - 0.01}]

# PINS
# Each stream enters under its slice's south-west channel end; the fabric side
# leaves west of the memories and the record stream east of them.
proc place_pins_by_plan {} {
    set names {}
    foreach index [array names ::slice_x] {
        set x $::slice_x($index)
        set names [lmap bterm [$::block getBTerms] {
            if {![string match ch${index}_* [$bterm getName]]} continue
            $bterm getName
        }]
        set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" [expr {$x + 0.5}] [expr {$x + 80.0}]]
    }
    set west_end [expr {[lindex $::memory_x 0] - 0.5}]
    set east_start [expr {[lindex $::memory_x 1] + $::memory_width + 0.5}]
    set fabric {}
    set record {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [string match ch* $name]} continue
        if {[string match rec_* $name] || $name in {clk rst_n}} {
            lappend record $name
        } else {
            lappend fabric $name
        }
    }
    set_io_pin_constraint -pin_names $fabric -region [format "top:0.50-%.2f" $west_end]
    set_io_pin_constraint -pin_names $record -region [format "top:%.2f-%.2f" $east_start [expr {$::width - 0.5}]]
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0
}
