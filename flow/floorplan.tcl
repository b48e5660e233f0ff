source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set core_site $found
    }
}
set row_height [expr {[$core_site getHeight] / double($dbu)}]

proc macros_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# CELL AREA
# Scan flops are not in the netlist yet: count what the swap will add.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_masters $name]} {
        set scan [[ord::get_db] findMaster [dict get $scan_masters $name]]
        set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} {
    set cell_area $::env(FLOORPLAN_CELL_AREA)
}
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set row_area_needed [expr {$final_area / $utilization_target}]
puts [format "FLOORPLAN cells %.0f um2, scan adds %.0f, final estimate %.0f, rows needed %.0f" \
    $cell_area $scan_growth $final_area $row_area_needed]

# TRACKS
# The cells' pins sit on a 0.48 um by 0.42 um grid, which the kit's layer pitches miss.
proc make_layer_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

source $flow_dir/floorplan_$level.tcl

# PINS
source $flow_dir/pins.tcl
place_pins_from_set $flow_dir/pins/$level.pins

save_stage 1_floorplan
