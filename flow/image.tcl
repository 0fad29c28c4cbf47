set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_DIR)

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
}
read_def $build/3_place.def
save_image -width 500 doc/images/cdu_floorplan.png
