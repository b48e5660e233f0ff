set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config/common.tcl
source $root/flow/config/floorplan.tcl
source $root/flow/config/scan.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set failures 0

# A miss listed in signoff/pending as floorplan-LEVEL-NAME is printed but does not fail
# the check; a listed target that is met fails it, so that the row is taken out.
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        lappend pending_keys [lindex $line 0]
    }
    close $handle
}

proc verdict {name passed detail} {
    set listed [expr {"floorplan-$::level-$name" in $::pending_keys}]
    if {$listed && !$passed} {
        puts [format "CHECK %-24s %s  %s" $name "FAIL, listed in signoff/pending" $detail]
        return
    }
    if {$listed} {
        set passed 0
        append detail " (met, but listed in signoff/pending)"
    }
    puts [format "CHECK %-24s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
if {$level ne $partition} {
    read_lef [file normalize $::env(PARTITION_OUT)]/$partition.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# UTILIZATION
# Cells, scan, tree and repair cells included, fill left out, over the rows, which
# are the core less the macros and their halos. Placed layouts still lack the tree
# and repair cells that the allowance stands for.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$level eq $partition} {
    if {$row_area <= 0.0} {
        verdict utilization 0 "no rows"
    } else {
        set utilization [expr {$cell_area / $row_area}]
        if {$stage eq "final"} {
            set low [expr {$utilization_target - 0.02}]
        } else {
            set low [expr {$utilization_target / (1.0 + $growth_allowance) - 0.03}]
        }
        set high $utilization_limit
        verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
            [format "%.1f%% of %.0f um2 rows, allowed %.1f%% to %.1f%% at this stage" \
                [expr {100 * $utilization}] $row_area [expr {100 * $low}] [expr {100 * $high}]]
    }
} else {
    verdict utilization 1 [format "top rows %.1f%% used (no target)" [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}

# SLICE UTILIZATION AT THE TOP
# Read from the slice's own DEF of the same stage, which every slice copies.
proc def_utilization {file} {
    set handle [open $file]
    set units 1000.0
    set cells 0.0
    set rows 0.0
    set in_components 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
            set units [expr {double($value)}]
        } elseif {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO ([0-9]+) BY ([0-9]+)} $line -> site columns lines]} {
            set rows [expr {$rows + $columns * $lines}]
        } elseif {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set in_components 0
        } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL" && ![$master isBlock] && ![$master isFiller]} {
                set cells [expr {$cells + [$master getWidth] * [$master getHeight] / ($units * $units)}]
            }
        }
    }
    close $handle
    set site_area [expr {[$::core_site getWidth] * [$::core_site getHeight] / ($units * $units)}]
    list $cells [expr {$rows * $site_area}]
}
if {$level ne $partition} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findSite $site]] ne "NULL"} {
            set core_site $found
        }
    }
    if {![info exists ::env(SLICE_DEF)] || ![file readable $::env(SLICE_DEF)]} {
        verdict slice_utilization 0 "no slice DEF to read"
    } else {
        lassign [def_utilization $::env(SLICE_DEF)] slice_cells slice_rows
        set utilization [expr {$slice_rows > 0 ? $slice_cells / $slice_rows : 0.0}]
        verdict slice_utilization [expr {$slice_rows > 0}] \
            [format "each of the 4 slices %.1f%%, %.0f um2 cells in %.0f um2 rows" \
                [expr {100 * $utilization}] $slice_cells $slice_rows]
    }
}

# OUTLINE
# The slice is a portrait block at least as wide as its macros and their channels,
# with the macros in the middle; the top's aspect ratio lies in its range.
set frame_width 0.0
foreach inst $macros {
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        set frame_width [um [[$inst getMaster] getWidth]]
    }
}
if {$level eq $partition} {
    set side_width [expr {($width - $frame_width) / 2 - $channel_width}]
    set centred 1
    foreach inst $macros {
        set box [$inst getBBox]
        if {abs([um [$box xMin]] - $side_width - $channel_width) > 0.5} {
            set centred 0
        }
    }
    verdict outline [expr {$side_width >= -0.01 && $centred && $height > $width}] \
        [format "%.2f x %.2f um, %.3f mm2, portrait, side strips %.2f um, macros centred %s" \
            $width $height [expr {$width * $height / 1e6}] $side_width [expr {$centred ? "yes" : "no"}]]
} else {
    set aspect [expr {$width / $height}]
    verdict outline [expr {$aspect >= $aspect_min - 1e-3 && $aspect <= $aspect_max + 1e-3}] \
        [format "%.2f x %.2f um, die %.3f mm2, aspect %.3f, range %.2f to %.2f" \
            $width $height [expr {$width * $height / 1e6}] $aspect $aspect_min $aspect_max]
}

# SLICE ROW AND CHANNELS
if {$level ne $partition} {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros { if {[[$inst getMaster] getName] ne $partition} continue; set inst }]]
    set worst 0.0
    set bad 0
    set floor [[[lindex $slices 0] getBBox] yMin]
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set gap [um [expr {[[[lindex $slices $index] getBBox] xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
        set worst [expr {max($worst, $gap)}]
        if {$gap < 0.0 || $gap > 20.0} {
            set bad 1
        }
        if {[[[lindex $slices $index] getBBox] yMin] != $floor} {
            set bad 1
        }
    }
    verdict slice_channels [expr {[llength $slices] == 4 && !$bad}] \
        [format "%d slices in one row, widest channel %.2f um, limit 20" [llength $slices] $worst]
}

# MACRO ORIENTATION
# Pins sit on a macro's south edge in R0 and its north edge in MX; each must face a band.
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {[string match RM_IHPSG13_1P_256x64* $master]} {
        set want [expr {[regexp {mem_b[^a-z]} $name] ? "MX" : "R0"}]
    } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
        regexp {bank[^0-9]*([0-9]+)} $name -> index
        set want [expr {$index % 2 ? "R0" : "MX"}]
    } else {
        set want R0
    }
    if {$orient ne $want} {
        lappend bad "$name $orient (wants $want)"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name outside the die"
    }
}
verdict macro_orientation [expr {![llength $bad]}] "[llength $macros] macros; [join $bad {, }]"

# KEEP-OUTS
# No cell stands beside a macro in its channels or inside its pin halo.
if {$level eq $partition} {
    set halo_x [expr {int($channel_width * $dbu)}]
    set halo_y [expr {int(($pin_halo - 0.01) * $dbu)}]
} else {
    set halo_x [expr {int((10.0) * $dbu)}]
    set halo_y [expr {int(($top_pin_halo - 0.01) * $dbu)}]
}
set intruders 0
set example ""
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            set example [$inst getName]
            break
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro's channels or halo $example"

# PIN SIDES
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $bterm]
    set x [um [[$bterm getBBox] xCenter]]
    if {$level eq $partition} {
        set group ""
        foreach candidate {south_west north_west north_east} {
            foreach pattern $pin_groups($candidate) {
                if {$group eq "" && [string match $pattern $name]} {
                    set group $candidate
                }
            }
        }
        set want [expr {[string match south* $group] ? "bottom" : "top"}]
        set west [string match *west $group]
        set in_channel [expr {$west ? $x >= $side_width && $x <= $side_width + $channel_width
            : $x >= $width - $side_width - $channel_width && $x <= $width - $side_width}]
        set passed [expr {$group ne "" && $edge eq $want && $in_channel}]
    } else {
        set want [expr {[string match ch* $name] ? "bottom" : "top"}]
        set passed [expr {$edge eq $want}]
    }
    if {!$passed} {
        lappend bad "$name on $edge at x $x"
    }
    incr counted
}
verdict pin_sides [expr {$counted > 0 && ![llength $bad]}] "$counted pins; [join [lrange $bad 0 4] {, }]"

# ROUTING LAYERS
# Signals and pins stay within the level's layers, which the specification's limits name.
set limits [open $root/signoff/$level.limits.toml]
regexp {top_layer = "([^"]+)"} [read $limits] -> limit_layer
close $limits
lassign $signal_layers($level) lowest highest
set tech [ord::get_db_tech]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set bad {}
if {$highest ne $limit_layer} {
    lappend bad "flow's highest signal layer $highest, limit $limit_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
                lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers [expr {![llength $bad]}] "signals $lowest to $highest; [join [lrange $bad 0 4] {, }]"

# SCAN CHAINS
# Each chain is followed from its input port through the scan data pins, and
# through the buffers, inverters and hold delay cells that repair put on its
# links, to its output port. Every scan flop sits in exactly one chain.
set scan_masters_set [lmap {plain twin} $scan_twins { set twin }]
set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters_set} {
        incr scan_flops
    }
}

proc next_link {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} $master] && $pin eq "A"} {
                    set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                    if {$out ne "NULL"} {
                        lappend further $out
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}

set lengths {}
set bad {}
set seen 0
set chain_ports $chain_clocks($level)
for {set index 0} {$index < [llength $chain_ports]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_link $net "scan_out\[$index\]"] kind what
        if {$kind eq "flop"} {
            set last $what
            set net [[$last findITerm Q] getNet]
            incr length
        } else {
            set ended [expr {$kind eq "port"}]
            break
        }
    }
    if {!$ended} {
        lappend bad "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne ""} {
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [$last getName]]} {
                lappend bad "chain $index ends on [$last getName]"
            }
        }
    }
    lappend lengths $length
    incr seen $length
}
if {$seen != $scan_flops} {
    lappend bad "$seen flops in chains, $scan_flops scan flops"
}
set core_lengths {}
foreach length $lengths port $chain_ports {
    if {$port eq "clk"} {
        lappend core_lengths $length
    }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest == 0 || ($longest - $shortest) > 0.2 * $longest} {
    lappend bad "clk chains $shortest to $longest flops, beyond 20%"
}
verdict scan_chains [expr {![llength $bad]}] "lengths [join $lengths /]; [join $bad {, }]"

puts "CHECK $level: $failures failed"
if {$failures} {
    exit 1
}
exit 0
