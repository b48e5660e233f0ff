source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/power_grid.tcl
source $flow_dir/outline.tcl

# STRAP PITCH
# Set by the slice width, so that the slices' pitch holds a whole number of straps.
set block [ord::get_db_block]
set slice_width [expr {[[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set slice_width [lindex [master_size $partition] 0]
    }
}
set strap_pitch [lindex [slice_pitch $slice_width] 1]
puts [format "GRID strap pitch %.2f um" $strap_pitch]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# MEMORY GRID
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
    -offset $memory_strap_offset -spacing [expr {$memory_strap_pitch / 2 - $memory_strap_width}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# RAIL STACKS
# Each rail keeps the stacks at every second strap of its supply in the slice
# and at every fourth at the top, the others from one rail of that supply to
# the next, so a strap column holds a stack at every fourth or eighth rail
# instead of every second. A stack takes three Metal5 tracks and one Metal3
# track from the east-west gcell edges beside it: the router's east-west
# capacity was 17 tracks in strap columns against 21 elsewhere, and the edges
# left over capacity at both levels lay there, at the top still with every
# second stack kept. The top's rows are 40% used and its drop stays well
# within its share.
set stack_period [expr {$level eq $partition ? 2 : 4}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
set row_base [expr {[lindex [$first_row getOrigin] 1] / double($dbu)}]
set stack_pad_layers {Metal2 Metal3 Metal4 Metal5}
foreach net_name {VDD VSS} {
    set stacks [dict create]
    set rails [dict create]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni $stack_pad_layers} continue
            set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend stacks $key $box
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                dict set rails $key 1
            }
        }
    }
    set kept [dict create]
    set dropped {}
    dict for {key boxes} $stacks {
        if {![dict exists $rails $key]} continue
        lassign $key x y
        set column [expr {int(round(($x / double($dbu) - $strap_offset) / ($strap_pitch / 2)))}]
        set rail [expr {int(round(($y / double($dbu) - $row_base) / $row_height))}]
        if {(($column / 2) + ($rail / 2)) % $stack_period == 0} {
            dict incr kept $y
        } else {
            lappend dropped $key
        }
    }
    set removed 0
    foreach key $dropped {
        if {![dict exists $kept [lindex $key 1]]} continue
        foreach box [dict get $stacks $key] {
            odb::dbSBox_destroy $box
        }
        incr removed
    }
    puts "GRID $net_name rail stacks [dict size $rails], $removed taken out"
}

# SLICE STRAPS
# The top's straps share the slices' pitch and offset, but the grid generator stops
# them at each slice. Each slice pin strap is carried from the south edge to the
# north edge, so band, port strip and slices form one grid. The slice's supply pins
# also hold the ends of its Metal1 rails, which are not carried.
if {$level ne $partition} {
    set die_bottom [[$block getDieArea] yMin]
    set die_top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                    set shape [$box getBox]
                    [$inst getTransform] apply $shape
                    odb::dbSBox_create $wire [$box getTechLayer] [$shape xMin] $die_bottom [$shape xMax] $die_top STRIPE
                }
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY PINS
# The grid's pins are those of the level's pin set.
source $flow_dir/pins.tcl
check_supply_pins $flow_dir/pins/$level.pins

save_stage 2_power_grid
