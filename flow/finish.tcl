source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config/route.tcl

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
# Written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# TIMING ON EXTRACTED WIRES
# The slice's register latency behind its clock port serves the top's balance.
extract_wires
if {$level eq $partition} {
    source $flow_dir/memory_clock.tcl
    source $flow_dir/clock_balance.tcl
    write_register_latency
}
foreach corner $corners {
    report_checks -path_delay max -group_path_count 5 -digits 3 -scene $corner > $out_dir/final.$corner.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 -scene $corner > $out_dir/final.$corner.hold.rpt
}
write_figures final extracted
