source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/ties.tcl

set_routing_layers -signal [join $signal_layers($level) -]

# TIE CELLS
# The repairs would give each pin of a tie wire along a memory's edge a tie cell
# of its own, so the grouped tie nets are kept from them.
group_tie_loads $tie_group_size $tie_band
set_dont_touch [lmap net [tie_nets] { get_nets [$net getName] }]

# PORT BUFFERS
# Every switching port gets a buffer of its own; the top's stream buffers settle in
# the port strip under the slices.
buffer_ports -inputs -outputs

# REPAIR
# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
report_slack repair_design
if {[sta::worst_slack -max] < $repair_setup_below} {
    repair_timing -setup -skip_pin_swap
    report_slack repair_timing
}

# LEGAL PLACES
detailed_placement
optimize_mirroring
check_placement -verbose

# FIGURES
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
puts [format "PLACED cells %.0f um2, rows %.0f um2, utilization %.1f%%, die %.2f x %.2f um, aspect %.3f" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
report_slack detail_place
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/6_detail_place.setup.rpt

save_stage 6_detail_place
