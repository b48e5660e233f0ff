source flow/config/common.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set views [file normalize $::env(HANDOFF)]
set signoff_dir $::env(SIGNOFF_DIR)
set tolerance $::env(READBACK_TOLERANCE)

# LIBRARIES
# The top sees each slice through the slice's hand-off Liberty of the corner.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
if {$level ne $partition} {
    read_liberty $views/$partition/$partition.$corner.lib
}

# HAND-OFF VIEWS
read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/$level.$corner.spef
read_sdc $views/$level/${level}_func.sdc

# The views leave the drivers to the chip. The stand-in is the buffer that the
# specification's port budgets and sign-off assume.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -format full_clock > $views/readback/$level.$corner.setup.rpt
report_checks -path_delay min -format full_clock > $views/readback/$level.$corner.hold.rpt

# WIRE CAPACITANCE
# The sum of the nets' totals, in pF, as sign-off sums its own files.
proc total_capacitance {spef} {
    set file [open $spef]
    fconfigure $file -buffersize 1048576
    set unit ""
    set total 0.0
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex [split $line] end]}]
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> number]} {
            set unit $number
        }
    }
    close $file
    if {$unit eq ""} {
        error "$spef gives no capacitance unit in pF"
    }
    expr {$total * $unit}
}

# SIGN-OFF
# The worst func slack of the corner from the run's report, and the run's own
# extraction of the corner. The run must have read the layout that the views
# were written from.
set report $signoff_dir/report.json
if {![file exists $report]} {
    error "no sign-off report $report"
}
set file [open $report]
set text [read $file]
close $file
if {[string first "\"$::env(LAYOUT_SHA256)\"" $text] < 0} {
    error "the sign-off run of $report read another layout than the hand-off's (DEF SHA-256 $::env(LAYOUT_SHA256))"
}
set signoff_spef [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]
if {[llength $signoff_spef] != 1} {
    error "[llength $signoff_spef] files match $signoff_dir/parasitics/${corner}_*.spef, where one is needed"
}

set failed 0
set handoff(setup) [sta::worst_slack -max]
set handoff(hold) [sta::worst_slack -min]
foreach kind {setup hold} {
    if {![regexp "\"${kind}_slack_func_${corner}_\[^\"\]*_ns\":\\s*(-?\[0-9.eE+-\]+)" $text -> signoff($kind)]} {
        error "$report gives no func $kind slack at the $corner corner"
    }
    set margin [expr {$handoff($kind) - $signoff($kind)}]
    set verdict [expr {$margin > $tolerance ? "FAIL" : "PASS"}]
    puts [format "READBACK %s %s %s %s hand-off %+.3f ns sign-off %+.3f ns difference %+.3f ns" \
        $verdict $level $corner $kind $handoff($kind) $signoff($kind) $margin]
    incr failed [string equal $verdict FAIL]
}
set handoff(capacitance) [total_capacitance $views/$level/$level.$corner.spef]
set signoff(capacitance) [total_capacitance [lindex $signoff_spef 0]]
set ratio [expr {$handoff(capacitance) / $signoff(capacitance)}]
set verdict [expr {abs($ratio - 1) > 0.001 ? "FAIL" : "PASS"}]
puts [format "READBACK %s %s %s capacitance hand-off %.4f pF sign-off %.4f pF ratio %.5f" \
    $verdict $level $corner $handoff(capacitance) $signoff(capacitance) $ratio]
incr failed [string equal $verdict FAIL]
exit [expr {$failed > 0}]
