source flow/settings.tcl

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set build $::env(FLOW_DIR)
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set slow_extraction_rules $build/rcx_slow.rules

# A copy of a SPEF file for one corner, with every capacitance scaled through its unit.
proc write_corner_spef {nominal scale corner_spef} {
    if {[catch {exec grep -m1 -x {\*C_UNIT 1 PF} $nominal}]} { error "$nominal does not give capacitance in 1 PF" }
    exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $nominal > $corner_spef
}

# A hook is a script of the tool at hand, named by step, in the folder that FLOW_HOOKS gives. A step without a
# hook is left out, so the scripts here run with any tool that takes OpenROAD's commands.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set script [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $script]} { uplevel #0 [list source $script] }
}

# LIBRARIES
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
}
# Setup is timed and repaired at the slow corner and hold at both. The flow reads the kit's cell library. Sign-off
# reads an older copy of it (revision 0.1.3 against the kit's 0.1.4), whose cells are faster, and CELL_LIBRARY_DIR
# names that folder for a comparison.
set cell_library_dir $pdk/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBRARY_DIR)]} { set cell_library_dir $::env(CELL_LIBRARY_DIR) }
define_corners slow fast
read_liberty -corner slow $cell_library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_library_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Scan flops and clock gates come from our own scripts and the RTL only, and the hold and latch cells stay out.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dll* sg13g2_dlh*}
