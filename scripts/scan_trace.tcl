# A netlist is linked against the kit's views and the slice's abstract.
set input $::env(INPUT)
if {[file extension $input] eq ".v"} {
    source flow/config/common.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
        read_lef $::env(BLOCK_LEF)
    }
    read_verilog $input
    link_design $::env(LEVEL)
} else {
    read_db $input
}
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

# BLOCK CHAINS
# A hardened block is crossed from its scan_in[k] to its scan_out[k], with the
# length that its own trace found.
set block_lengths {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set file [open $::env(BLOCK_CHAINS)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            dict set block_lengths [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
}

# LINKS
# The next link of a chain is the one scan data pin, block scan input or
# scan output port that a net reaches, through buffers and inverters.
proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list A X 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list A Y 1]
    }
    return ""
}

proc next_links {net inversion} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversion]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block $inst $index $inversion]
            }
        } elseif {[is_scan_flop $inst]} {
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversion]
            }
        } else {
            set through [passes_through $inst]
            if {$through ne ""} {
                lassign $through input output inverts
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend found {*}[next_links $next [expr {$inversion ^ $inverts}]]
                }
            }
        }
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# TRACE
set chains_file [open $out_dir/chains.txt w]
set flops_file [open $out_dir/chain_flops.txt w]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set fault_chain [expr {[info exists ::env(FAULT_CHAIN)] ? $::env(FAULT_CHAIN) : ""}]
set fault_done 0
set failures 0
set on_chains 0
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inversion 0
    set flops {}
    set end ""
    while {$net ne "NULL" && $length < 1000000} {
        set links [next_links $net $inversion]
        if {[llength $links] != 1} {
            puts "SCAN_TRACE chain $index: [llength $links] next links after $length flops"
            break
        }
        set link [lindex $links 0]
        switch [lindex $link 0] {
            port {
                set end [lindex $link 1]
                set inversion [lindex $link 2]
                break
            }
            flop {
                set inst [lindex $link 1]
                set inversion [lindex $link 2]
                lappend flops [$inst getName]
                incr length
                incr on_chains
                set net [[$inst findITerm Q] getNet]
            }
            block {
                lassign $link kind inst pin inversion
                if {![dict exists $block_lengths $pin]} {
                    puts "SCAN_TRACE chain $index: no length for [$inst getName] chain $pin"
                    break
                }
                incr length [dict get $block_lengths $pin]
                lappend flops "[$inst getName]/scan_in\[$pin\]"
                set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
            }
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "SCAN_TRACE chain $index ends at '$end' after $length flops"
        incr failures
    }

    # CLOCK
    # The first flop's clock net is followed back through buffers and clock
    # gates to its port.
    set clock ""
    set first [expr {[llength $flops] ? [$block findInst [lindex $flops 0]] : "NULL"}]
    if {$first ne "NULL"} {
        set clock [clock_port [[$first findITerm CLK] getNet]]
    }
    puts $chains_file "chain $index $length $inversion $clock"
    puts $flops_file "chain $index [join $flops { }]"
    puts "SCAN_TRACE chain $index length $length inversion $inversion clock '$clock' end '$end'"

    # BROKEN COPY
    # The check's own test breaks one link in the middle of the named chain:
    # cut leaves a scan data pin open, skip takes one flop out of the chain.
    if {$fault_chain eq $index && [llength $flops] > 2} {
        set place [expr {[llength $flops] / 2}]
        set victim [$block findInst [lindex $flops $place]]
        set scan_data [$victim findITerm SCD]
        $scan_data disconnect
        if {$fault eq "skip"} {
            set previous [$block findInst [lindex $flops [expr {$place - 1}]]]
            $scan_data connect [[$previous findITerm SCD] getNet]
        }
        puts "SCAN_TRACE $fault chain $index at [$victim getName]"
        set fault_done 1
    }
    incr index
}
close $chains_file
close $flops_file

if {$index == 0} {
    puts "SCAN_TRACE no scan_in ports"
    incr failures
}
# Every scan flop of the level must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
puts "SCAN_TRACE scan flops $scan_flops, on chains $on_chains"
if {$scan_flops != $on_chains} {
    puts "SCAN_TRACE [expr {$scan_flops - $on_chains}] scan flops are on no chain"
    incr failures
}

if {$fault ne "" && !$fault_done} {
    puts "SCAN_TRACE chain $fault_chain could not be broken"
    incr failures
}

write_verilog $out_dir/netlist.v
if {$failures} {
    puts "SCAN_TRACE FAIL $failures chains"
    exit 1
}
puts "SCAN_TRACE DONE $index chains"
