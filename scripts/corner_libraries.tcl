set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)

# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}
