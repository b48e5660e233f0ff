source flow/config/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]

proc emit {args} {
    puts $::report [join $args \t]
}

proc need {path what} {
    if {![file readable $path]} {
        error "missing input $path ($what)"
    }
}

# LIBRARIES
foreach lib $corner_libs($corner) {
    need $lib "$corner library"
    read_liberty $lib
}
need $::env(BLOCK_LIB) "the slice's $corner timing view"
read_liberty $::env(BLOCK_LIB)

# DESIGN
# The netlist needs the cells' and the slice's abstracts to link.
foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs [list $::env(BLOCK_LEF)]] {
    need $lef "abstract"
    read_lef $lef
}
need $::env(NETLIST) "the top's final netlist"
read_verilog $::env(NETLIST)
link_design $top_level
need $::env(SPEF) "the top's parasitics"
read_spef $::env(SPEF)

# EXCEPTION CAPTURE
# Each exception command is held back with the SDC line that gave it, so that the
# paths it covers can be found before it applies. Delay bounds go back in first,
# then the false and multicycle paths.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set exceptions {}

# The innermost file that the SDC sourced, with the line.
proc sdc_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] ne "exception_report.tcl"} {
            return [string map [list [pwd]/ {}] [dict get $frame file]]:[dict get $frame line]
        }
    }
    return unknown
}

proc hold_back {command args} {
    lappend ::exceptions [list $command [sdc_site] $args]
    if {$command ni $::path_commands} {
        uplevel 1 [list real_$command {*}$args]
    }
}

# The timer reads each caller's command as a list to find the SDC line, which
# fails on this script's own frames. The line is not needed here.
proc ::sta::sdc_file_line {} {
    return 1
}

foreach command [concat $path_commands $other_commands] {
    rename ::$command ::real_$command
    interp alias {} ::$command {} hold_back $command
}

# CONSTRAINTS
# The final layout carries its tree, so every clock is propagated.
set ::clock_tree_built 1
foreach file $::env(SDC) {
    need $file "the constraints of mode $mode"
    if {[catch {uplevel #0 [list source $file]} message]} {
        error "reading $file: $message"
    }
}
foreach command [concat $path_commands $other_commands] {
    rename ::$command {}
    rename ::real_$command ::$command
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {![llength $exceptions]} {
    error "no exceptions found in $::env(SDC)"
}

proc replay_exceptions {commands} {
    foreach exception $::exceptions {
        lassign $exception command site arguments
        if {$command in $commands} {
            uplevel #0 [list $command {*}$arguments]
        }
    }
}

# The -from, -through and -to options of one exception.
proc path_filter {arguments} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-comment -name}} {
            incr at
        } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    return $filter
}

proc endpoint_pins {args} {
    set pins {}
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        dict set pins [get_full_name [$end pin]] 1
    }
    dict keys $pins
}

# COVERAGE
# What each exception covers is counted with the delay bounds in force and the false
# paths not yet, so that a false path counts the endpoints whose checks it removes.
replay_exceptions {set_max_delay set_min_delay}
set index 0
foreach exception $exceptions {
    lassign $exception command site arguments
    incr index
    if {$command ni $path_commands} {
        emit exception $index $command $site none
        continue
    }
    if {$command eq "set_clock_groups"} {
        error "$site: set_clock_groups is not counted by this report"
    }
    set filter [path_filter $arguments]
    if {![llength $filter]} {
        error "$site: $command has no -from, -through or -to"
    }
    set pins [endpoint_pins {*}$filter]
    emit exception $index $command $site [llength $pins]
    foreach pin $pins {
        emit covers $index $pin
    }
}
replay_exceptions {set_false_path set_multicycle_path}

# TIMED AND UNCONSTRAINED
set timed {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [$end pin]] 1
}
emit timed [dict size $timed]
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        emit unconstrained $pin
        incr unconstrained
    }
}
emit unconstrained_count $unconstrained

# SLACK
emit worst [sta::worst_slack -max] [sta::worst_slack -min]
if {[info exists ::env(WATCH)] && $::env(WATCH) ne ""} {
    need $::env(WATCH) "the endpoints to watch"
    set stream [open $::env(WATCH)]
    foreach name [split [string trim [read $stream]] \n] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "watched endpoint $name is not in the design"
        }
        emit watch $name [dict exists $timed $name] [get_property $pin slack_max] [get_property $pin slack_min]
    }
    close $stream
}
emit done
close $report
