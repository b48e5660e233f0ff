# KIT
# The flow's platform holds the cell views that sign-off reads; the kit's own folders
# give what the platform lacks. The memories' Liberty comes from the kit, whose
# capacitance limits have the library's units where the platform's copy has farads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_view {kind name folder} {
    set found $::platform/$kind/$name
    if {![file exists $found]} {
        set found $::kit/$folder/$kind/$name
    }
    return $found
}
set tech_lef [kit_view lef sg13g2_tech.lef sg13g2_stdcell]
set cell_lef [kit_view lef sg13g2_stdcell.lef sg13g2_stdcell]
set site CoreSite

# MEMORIES
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { kit_view lef $master.lef sg13g2_sram }]

# CORNERS
# Setup at the slow corner, hold at both; the typical corner serves the slice's views.
set corners {slow fast}
set corner_names(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_names(fast) {fast_1p32V_m40C fast_1p32V_m55C}
set corner_names(typ) {typ_1p20V_25C typ_1p20V_25C}
foreach corner {slow fast typ} {
    lassign $corner_names($corner) cells memories
    set corner_libs($corner) [list [kit_view lib sg13g2_stdcell_$cells.lib sg13g2_stdcell]]
    foreach master $sram_masters {
        lappend corner_libs($corner) $kit/sg13g2_sram/lib/${master}_$memories.lib
    }
}

# WIRES
set wire_rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# SIGN-OFF EXTRACTION
set signoff_cap_scale(slow) 1.12
set signoff_cap_scale(fast) 0.88
set signoff_cap_scale(typ) 1.0

# LEVELS
set partition cse_slice
set top_level uvira_cse

# ROUTING LAYERS
set signal_layers(cse_slice) {Metal2 Metal5}
set signal_layers(uvira_cse) {Metal2 TopMetal1}
set track_pitch_x 0.48
set track_pitch_y 0.42

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# HOLD REPAIR
# Every hold repair pads the ends that miss its margin, up to the margin, and no
# others. The option that asks this of the layout program comes from the tools'
# make include.
set hold_repair_options {}
if {[info exists ::env(HOLD_TOOL_OPTIONS)]} {
    set hold_repair_options $::env(HOLD_TOOL_OPTIONS)
}
