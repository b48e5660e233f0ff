# VIEW names the session's work: a corner's SPEF (parasitics) or Liberty (slow,
# typ, fast), a mode's SDC (func, shift), or the netlists and the abstract
# (physical).
set view $::env(VIEW)

# CORNER PARASITICS
# Extracted as sign-off extracts them: the routed DEF on the kit's LEF, the
# technology LEF's via resistance and the nominal IHP rules, by sign-off's own
# extractor, since the layout program's gave the final slices 1.5% more
# capacitance and read back up to 15 ps more slack than sign-off at fast.
# Sign-off then scales the capacitance by 1.12 at slow and 0.88 at fast through
# the unit of its SPEF. Here the values carry the scale under a unit of 1 pF,
# so that no reader has to honour a scaled unit.
if {$view eq "parasitics"} {
    set level $::env(LEVEL)
    set flow_dir [file normalize [file dirname [info script]]]
    set out_dir [file normalize $::env(FLOW_OUT)]
    set partition_dir [file normalize $::env(PARTITION_OUT)]
    source $flow_dir/config/common.tcl
    set_thread_count $::env(THREADS)
    set corner $::env(CORNERS)

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$level ne $partition} {
        read_lef $partition_dir/$partition.lef
    }
    read_def [file rootname $::env(INPUT)].def

    # Via resistance of every cut layer from the technology LEF
    set layer_name ""
    set cut 0
    set file [open $tech_lef]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer_name $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
            puts "HANDOFF via $layer_name $ohms ohm"
        }
    }
    close $file

    set signoff_rules $platform/IHP_rcx_patterns.rules
    if {![file exists $signoff_rules]} {
        set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $signoff_rules
    set nominal $out_dir/$level.$corner.nominal.spef
    write_spef $nominal

    set scale $signoff_cap_scale($corner)
    set input [open $nominal]
    set output [open $out_dir/$level.$corner.spef w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set in_caps 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set in_caps [string equal $line *CAP]
            if {![string match {\*D_NET *} $line]} {
                puts $output $line
                continue
            }
        } elseif {!$in_caps || $line eq ""} {
            puts $output $line
            continue
        }
        set last [string last " " $line]
        puts $output "[string range $line 0 $last][format %.6g [expr {[string range $line $last+1 end] * $scale}]]"
    }
    close $input
    close $output
    file delete $nominal
    puts [format "HANDOFF %s rules %s capacitance scale %.2f" $corner $signoff_rules $scale]
    exit
}

# MODE CONSTRAINTS
# Read as sign-off reads them, on extracted wires with the scan controls held by
# the mode and the clocks propagated, but with all three corners loaded: each port
# delay then refers to the register nearest the mean clock arrival at every
# corner, where sign-off picks one for each. The port drivers stay out, since
# write_sdc would name the slow library in them and the file could not be read at
# the other corners.
if {$view in {func shift}} {
    set level $::env(LEVEL)
    set flow_dir [file normalize [file dirname [info script]]]
    set out_dir [file normalize $::env(FLOW_OUT)]
    set partition_dir [file normalize $::env(PARTITION_OUT)]
    source $flow_dir/config/common.tcl
    set_thread_count $::env(THREADS)

    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
        if {$level ne $partition} {
            read_liberty -corner $corner $partition_dir/$partition.$corner.lib
        }
    }
    read_db $::env(INPUT)
    foreach corner $corners {
        read_spef -corner $corner $out_dir/$level.$corner.spef
    }

    set ::clock_tree_built 1
    set ::no_port_drivers 1
    read_sdc $flow_dir/sdc/${level}_$view.sdc
    write_sdc -digits 4 $out_dir/${level}_$view.sdc
    exit
}

source [file join [file dirname [info script]] load.tcl]

# CORNER VIEWS
# The session holds its own corner alone, so the timing model keeps that corner's
# clock-to-output, and it is timed on the corner's own SPEF.
if {$view in {slow typ fast}} {
    read_spef $out_dir/$level.$view.spef
    write_timing_model -corner $view $out_dir/$level.$view.lib
    exit
}

# NETLISTS
# Fill, tap, end cap, decap and antenna diode cells have no function: the netlist
# for simulation leaves them out, and the one for LVS keeps them with the supplies.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]] || [string match *decap* [$master getName]]} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical {
    puts "HANDOFF physical cell $name $count"
}
write_verilog -include_pwr_gnd $out_dir/$level.physical.v
write_verilog -remove_cells [dict keys $physical] $out_dir/$level.v

# ABSTRACT OF THE TOP
# Every layer that the block uses is blocked, TopMetal1 too, since its signals run
# there between the supply straps: the chip has TopMetal2 alone above the block.
# The supply pins are the whole TopMetal1 straps, the slices' columns included,
# and the TopMetal1 blockage leaves them open, so that the chip's straps can land
# anywhere along them. Each signal pin gets a notch of the least spacing in the
# blockage of its layer, as in the slice's abstract, so that the chip's wire can
# reach the pin without touching the blockage.
if {$level ne $top_level} {
    exit
}
set die [$block getDieArea]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set straps {}
foreach name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $strap_layer} {
                dict set columns [list [$sbox xMin] [$sbox xMax]] 1
            }
        }
    }
    foreach column [dict keys $columns] {
        lassign $column x0 x1
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $bpin $strap_layer $x0 [$die yMin] $x1 [$die yMax]
        $bpin setPlacementStatus FIRM
        lappend straps $column
    }
    puts "HANDOFF $name straps [dict size $columns]"
}
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

set pin_clearance 0.22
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

# The signal pins stand on the north and south edges: the rectangle keeps its
# middle, and each edge strip is cut around the pins on it.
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

set file [open $out_dir/$level.lef]
set text [read $file]
close $file
set obs [string first "\n  OBS" $text]
set blockages "\n  OBS\n"
set straps [lsort -real -index 0 [lmap strap $straps { lmap value $strap { expr {$value / double($dbu)} } }]]
foreach {whole layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $text $obs end]] {
    append blockages "    LAYER $layer ;\n"
    if {$layer eq "TopMetal1"} {
        set rects {}
        set x $x0
        foreach strap $straps {
            lassign $strap left right
            if {$left > $x} {
                lappend rects [list $x $y0 $left $y1]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} {
            lappend rects [list $x $y0 $x1 $y1]
        }
        set rects [lmap rect $rects { lmap value $rect { format %.3f $value } }]
    } else {
        set pins [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
        set rects [notched_rects [list $x0 $y0 $x1 $y1] $pins]
    }
    foreach rect $rects {
        append blockages "     RECT  [join $rect { }] ;\n"
    }
}
append blockages "  END\nEND $level\n\nEND LIBRARY\n"
set file [open $out_dir/$level.lef w]
puts -nonewline $file "[string range $text 0 [expr {$obs - 1}]]$blockages"
close $file
