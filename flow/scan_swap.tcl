source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/scan.tcl

set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# FLOP SWAP
# Each flop becomes its scan twin under the same name, with the same connections;
# the scan enable joins now and the scan data once the flops are placed.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "SCAN swapped $swapped flops"

# CLOCK GATES
# Synthesis ties the scan enable of the clock gates it adds low; in shift every
# gate must pass the clock.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || [$driver getName] ne [lindex $tie_low 0]} {
            error "clock gate [$inst getName] has its scan enable on [$net getName]"
        }
        $pin disconnect
    }
    $pin connect $scan_enable
    incr opened
}
puts "SCAN $opened clock gates opened by the scan enable"

global_connect
save_stage 3_scan_swap
