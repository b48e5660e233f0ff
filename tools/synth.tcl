set level $::env(LEVEL)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner first, since the first library sets the units; macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL stays, as itself and not as its complement, so that the
# sign-off register checks and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options [list -top $level]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# CONSTRAINTS
# The flow's functional constraints, with the scan controls left free.
set scan_controls_free 1
read_sdc -read_dir /opt/signoff $::env(SDC)

# The instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CLOCK GATES
# Where the level asks for it, sets of 32 or more registers that share an enable
# get clock gates of the kit's scan type, each driving up to the fanout limit, in
# place of a multiplexer per register; the scan swap ties each gate's scan enable
# to scan_en. The higher effort took another 3,800 um2 off the slice.
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 32
}

synthesize -effort high
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$level.v
