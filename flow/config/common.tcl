# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set site CoreSite

# MEMORIES
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]

# CORNERS
# Setup at the slow corner, hold at both; the typical corner serves the slice's views.
set corners {slow fast}
set corner_libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_libs(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend corner_libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    lappend corner_libs(typ) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# WIRES
set wire_rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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
