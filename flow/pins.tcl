# PIN SET
# Each level's pins are those handed off, listed in flow/pins/LEVEL.pins: every
# pin's direction, use, layer and box, in database units, absolute. The floorplan
# draws the signal pins from the set and fixes them, so that no floorplan or tree
# setting moves them; the power grid makes the supply pins, and its stage stops
# where one differs from the set.

proc read_pin_set {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set pins [dict create]
    set units 0
    foreach line $lines {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "UNITS" && [llength $fields] == 2} {
            set units [lindex $fields 1]
        } elseif {[lindex $fields 0] eq "PIN" && [llength $fields] == 9} {
            lassign $fields - name direction use layer x0 y0 x1 y1
            dict set pins $name direction $direction
            dict set pins $name use $use
            dict update pins $name pin {
                dict lappend pin boxes [list $layer $x0 $y0 $x1 $y1]
            }
        } else {
            error "PINS $path: line not read: $line"
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$units != $dbu} {
        error "PINS $path: $units units a micron, the database has $dbu"
    }
    return $pins
}

proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

proc is_supply {use} {
    return [expr {$use in {POWER GROUND}}]
}

# Draws every signal pin of the set, and fails on a signal port the set lacks.
proc place_pins_from_set {path} {
    set pins [read_pin_set $path]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set placed 0
    dict for {name pin} $pins {
        if {[is_supply [dict get $pin use]]} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "PINS $path: $name is no port of [$block getName]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box [dict get $pin boxes] {
            lassign $box layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "PINS $path: $name on unknown layer $layer_name"
            }
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus FIRM
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins [$bterm getName]]} {
            error "PINS $path: port [$bterm getName] has no pin in the set"
        }
    }
    puts "PINS $placed signal pins placed from $path"
}

# Fails where a supply pin differs from the set.
proc check_supply_pins {path} {
    set pins [read_pin_set $path]
    set block [ord::get_db_block]
    set checked 0
    dict for {name pin} $pins {
        if {![is_supply [dict get $pin use]]} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "PINS $path: supply pin $name missing"
        }
        set found [pin_boxes $bterm]
        set expected [lsort [dict get $pin boxes]]
        if {$found ne $expected} {
            error "PINS $path: supply pin $name has [llength $found] boxes unlike the set's [llength $expected]: first difference\
                [lindex [lmap a $found b $expected { if {$a ne $b} { list $a $b } else continue }] 0]"
        }
        incr checked
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
            error "PINS $path: supply pin [$bterm getName] not in the set"
        }
    }
    puts "PINS $checked supply pins as in $path"
}
