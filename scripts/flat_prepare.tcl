source flow/config/common.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_PREFIX)

# A placed level's netlist and its parasitics as estimated from placement.
read_db $::env(INPUT)
write_verilog $out.v
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ESTIMATED PARASITICS
# The router's own estimate does not survive a round trip through its SPEF
# writer here, so each net is written as a star instead: the half-perimeter of
# its pins' box at the platform's signal wire values, its capacitance on one
# node and half its resistance on each side of that node.
set file [open $wire_rc_file]
set values [read $file]
close $file
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $values -> kilohms_per_um picofarads_per_um]} {
    error "no signal wire values in $wire_rc_file"
}

proc spef_name {name} {
    regsub -all {(^|[^\\])([.:/])} $name {\1\\\2} name
    regsub -all {(^|[^\\])([.:/])} $name {\1\\\2} name
    return $name
}

set spef [open $out.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\""
puts $spef "*DESIGN \"[$block getName]\""
puts $spef "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        set entry [list "*P [spef_name [$bterm getName]]" [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}] \
            "[spef_name [$bterm getName]]"]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
        set pin "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
        set entry [list "*I $pin" [expr {[$iterm isOutputSignal] ? "O" : "I"}] $pin]
        if {[$iterm isOutputSignal]} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set capacitance [expr {$length * $picofarads_per_um}]
    set half [expr {$length * $kilohms_per_um / 2}]
    set name [spef_name [$net getName]]
    puts $spef "*D_NET $name $capacitance\n*CONN"
    foreach entry [concat [list $driver] $loads] {
        puts $spef "[lindex $entry 0] [lindex $entry 1]"
    }
    puts $spef "*CAP\n1 $name:1 $capacitance\n*RES"
    puts $spef "1 [lindex $driver 2] $name:1 $half"
    set index 1
    foreach entry $loads {
        puts $spef "[incr index] $name:1 [lindex $entry 2] $half"
    }
    puts $spef "*END\n"
    incr written
}
close $spef
puts "FLAT_PREPARE nets $written"

# TEST WRAPPER
# Four copies of the block behind the block's own ports. Every copy reads the
# same inputs and the first one drives the outputs, so the block's constraints
# apply as they are.
if {[info exists ::env(WRAPPER)] && $::env(WRAPPER) ne ""} {
    set name [$block getName]
    set ports {}
    set declarations {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set base [regsub {\[\d+\]$} $port {}]
        if {[dict exists $ports $base]} {
            dict lappend ports $base $port
        } else {
            dict set ports $base [list $port]
            dict set directions $base [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
        }
    }
    set file [open $::env(WRAPPER) w]
    puts $file "module [file rootname [file tail $::env(WRAPPER)]] ([join [dict keys $ports] {, }]);"
    dict for {base bits} $ports {
        set width [llength $bits]
        set range [expr {$width > 1 || [string match {*\[*} [lindex $bits 0]] ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $base] $range$base;"
    }
    for {set copy 0} {$copy < 4} {incr copy} {
        set connections {}
        dict for {base bits} $ports {
            if {[dict get $directions $base] eq "input" || $copy == 0} {
                lappend connections ".$base\($base\)"
            }
        }
        puts $file "  $name u_slice$copy ([join $connections {, }]);"
    }
    puts $file "endmodule"
    close $file
}
