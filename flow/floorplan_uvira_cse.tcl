# SLICES
# Slices stand in a row along the south edge, a whole number of strap pitches
# apart, so the channels between them are what the pitch leaves over.
set slices [macros_of $partition]
lassign [master_size [[[lindex $slices 0] getMaster] getName]] slice_width slice_height
# The slice's frame memories, and so its channels, span this width.
set macro_width [lindex [master_size [lindex $sram_masters 0]] 0]

# TOP BAND
# The top's own rows and its two memories fill the band above the slices. The
# outline is the lowest that the band and the aspect ratio allow.
set top [top_outline $slice_width $slice_height $row_area_needed]
dict with top {}
set slice_pitch $pitch
set slice_channel $channel
if {$slice_channel < 0.0 || $slice_channel > 20.0} {
    error [format "channel between slices %.2f um is outside 0 to 20 um" $slice_channel]
}
if {[info exists frozen_outline($level)]} {
    lassign $frozen_outline($level) frozen_width frozen_height
    if {abs($width - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
        error [format "outline %.2f x %.2f um differs from the frozen %.2f x %.2f um" $width $height $frozen_width $frozen_height]
    }
}
set memories [macros_of RM_IHPSG13_1P_256x32*]
lassign [master_size [[[lindex $memories 0] getMaster] getName]] memory_width memory_height
puts [format "FLOORPLAN top %.2f x %.2f um, area %.3f mm2, aspect %.3f, slice pitch %.2f, channels %.2f um, strap pitch %.2f, band rows %d" \
    $width $height [expr {$width * $height / 1e6}] $aspect $slice_pitch $slice_channel $strap $band_rows]
if {$aspect < $aspect_min} {
    puts [format "FLOORPLAN aspect ratio %.3f is under %.2f: the slices are too tall for their row" $aspect $aspect_min]
}

# OUTLINE
source $flow_dir/config/power_grid.tcl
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

# SLICE MOUTHS
# Each slice's pins leave its north edge at the ends of its two channels, and
# their wires fan out east and west across the band's first rows; those rows in
# front of each channel end stay free of cells, as the slice's own mouths do.
set slice_side [expr {($slice_width - $macro_width) / 2 - $channel_width}]
set slice_top [expr {$slice_y + $slice_height}]
foreach index [array names slice_x] {
    set x $slice_x($index)
    foreach start [list [expr {$x + $slice_side}] [expr {$x + $slice_width - $slice_side - $channel_width}]] {
        create_blockage -region [list $start $slice_top [expr {$start + $channel_width}] [expr {$slice_top + $mouth_clearance}]]
    }
}

# PIN EDGES
# In front of each memory's pin edge, as in the slice.
foreach inst $memories {
    set box [$inst getBBox]
    set edge [expr {[$box yMin] / double($dbu)}]
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {$edge - $pin_edge_depth}] \
        [expr {[$box xMax] / double($dbu)}] $edge]
}
