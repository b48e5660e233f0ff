source flow/config/common.tcl
set_thread_count $::env(THREADS)
set step $::env(STEP)
set out $::env(OUT_PREFIX)

# EXTRACTION
# As sign-off extracts: the level's DEF read with the kit's views, then the
# rules of the kit that FLOW_HOME names. The netlist goes with it for flat timing.
if {$step eq "extract"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$::env(SLICE_LEF) ne ""} {
        read_lef $::env(SLICE_LEF)
    }
    read_def $::env(DEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out.spef
    write_verilog $out.v
    puts "ECO_TRIAL extracted $::env(DEF) with $rcx_rules"
    exit
}

# LIBRARIES AND DESIGN
# One corner a session. A level is read from its database, the flat design from
# the levels' netlists with each slice's parasitics under its instance.
set corner $::env(CORNER)
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
if {$step eq "level"} {
    if {$::env(SLICE_LIB) ne ""} {
        read_liberty -corner $corner $::env(SLICE_LIB)
    }
    read_db $::env(INPUT)
    read_spef $::env(SPEF)
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $top_level
    read_spef $::env(SPEF)
    foreach instance $::env(SLICE_INSTANCES) {
        read_spef -path $instance $::env(SLICE_SPEF)
    }
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# MEMORY INPUTS
# Every signal input of a memory but its clock, at any depth.
set memory_inputs {}
set memory_clocks {}
foreach master $sram_masters {
    foreach memory [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "A_CLK"} {
                lappend memory_clocks $pin
            } elseif {![string match *CLK [get_property $pin lib_pin_name]]} {
                lappend memory_inputs $pin
            }
        }
    }
}

proc figures {label} {
    set setup [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set hold_total [sta::total_negative_slack -min]
    with_output_to_variable hold_text {
        report_checks -path_delay min -to $::memory_inputs -format end -group_path_count 100000 \
            -endpoint_path_count 1 -digits 3
    }
    set values [lmap {whole value} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $hold_text] { set value }]
    set failing [llength [lmap value $values { if {$value >= 0} continue; set value }]]
    with_output_to_variable text {
        report_checks -path_delay max -to $::memory_inputs -format end -group_path_count 1 -digits 3
    }
    set memory_setup [lindex [lmap {whole value} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set value }] 0]
    foreach check {max min} {
        with_output_to_variable text {
            report_checks -path_delay $check -slack_max 0.0 -format end -group_path_count 1000000 \
                -endpoint_path_count 1 -digits 3
        }
        set violated($check) [regexp -all {\(VIOLATED\)} $text]
    }
    set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "nan"}]
    puts [format "ECO_TRIAL %s %s %s setup_wns %.3f setup_tns %.3f setup_failing %d hold_wns %.3f hold_tns %.3f hold_failing %d memory_inputs %d memory_hold_wns %.3f memory_hold_failing %d memory_setup_wns %.3f" \
        $label $::env(MODE) $::corner $setup $total $violated(max) $hold $hold_total $violated(min) [llength $values] $worst $failing $memory_setup]
    # Each memory input's hold and setup slack, for the join across corners.
    with_output_to_variable setup_text {
        report_checks -path_delay max -to $::memory_inputs -format end -group_path_count 100000 \
            -endpoint_path_count 1 -digits 3
    }
    set pins [open $::out.$label.memory_slack w]
    foreach {check report} [list hold $hold_text setup $setup_text] {
        foreach {whole pin value} [regexp -all -inline -line {^(\S+) \(RM_\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(} $report] {
            puts $pins "$check $pin $value"
        }
    }
    close $pins
    set report [open $::out.$label.rpt w]
    puts $report "MEMORY INPUT HOLD\n$hold_text"
    close $report
    report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $::out.$label.rpt
    report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $::out.$label.rpt
    report_checks -path_delay max -format full_clock -digits 3 >> $::out.$label.rpt
    report_checks -path_delay min -format full_clock -digits 3 >> $::out.$label.rpt
    report_checks -path_delay min -to $::memory_inputs -format full_clock -digits 3 >> $::out.$label.rpt
}

# MEMORY CLOCK
# How much earlier than the registers' mean each memory is clocked.
proc memory_clock {} {
    set mean [mean_clock_arrival clk]
    set early {}
    foreach pin $::memory_clocks {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> low high]} {
            lappend early [expr {$mean - ($low + $high) / 2}]
        }
    }
    if {[llength $early]} {
        puts [format "ECO_TRIAL memory_clock %s %s registers %.3f memories %d earlier by %.3f to %.3f" $::env(MODE) $::corner \
            $mean [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}

figures start
memory_clock

# BANNED CELLS SWAPPED
# Each delay cell becomes the smallest buffer and the weakest multiplexer the
# next one up, in place and on the same wires, with no repair: what the ECO
# starts from.
set swaps {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1
    sg13g2_mux2_1 sg13g2_mux2_2}
set swapped 0
set at_memory 0
set memory_drivers {}
foreach instance [get_cells -hierarchical *] {
    set master [get_property $instance ref_name]
    if {[dict exists $swaps $master]} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]]
        if {[llength [lmap pin $loads { if {$pin ni $memory_inputs} continue; set pin }]]} {
            incr at_memory
            if {[string match sg13g2_dlygate* $master]} {
                lappend memory_drivers [get_full_name $instance]
            }
        }
        replace_cell $instance [dict get $swaps $master]
        incr swapped
    }
}
puts "ECO_TRIAL swaps $::env(MODE) $corner $swapped instances, $at_memory of them driving a memory input"
figures swapped

# The delay that each such buffer now gives, the mean of its rising and
# falling arcs, for the estimate of the buffers that hold repair will need.
set delays {}
foreach name $memory_drivers {
    with_output_to_variable text {report_dcalc -from $name/A -to $name/X -digits 4}
    lappend delays {*}[lmap {whole value} [regexp -all -inline -line {^Delay = ([0-9.]+)} $text] { set value }]
}
if {[llength $delays]} {
    puts [format "ECO_TRIAL buffer_delay %s %s mean %.4f ns over %d arcs of the delay cells' buffers at memory inputs" \
        $::env(MODE) $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [llength $delays]]
}
