source flow/settings.tcl

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set build $::env(FLOW_DIR)
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# LIBRARIES
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Scan flops and clock gates come from our own scripts and the RTL only, and the hold and latch cells stay out.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dll* sg13g2_dlh*}
