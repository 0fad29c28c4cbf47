# Run from the repository root as: gatesyn tools/synth.tcl
# Inputs and outputs come from the environment that tools/tools.mk sets.

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# LIBRARIES
# The standard cells come first, because the first library sets the time unit.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh* sg13g2_dll*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Each unit is built in place with the timing of the whole block, and keeps its instance path in every cell name,
# so that cells can be counted and placed by unit.
set_keep_hierarchy -in_place {fetch_queue line_tags translation fill_master line_aligner slot_locator
    decode_lane line_assembler config_unit memory_bist}

# DESIGN
read_slang -top cdu {*}$::env(SYNTH_RTL)
link_design cdu
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
write_netlist -flat -paths $out/1_synth.v

# CELL COUNT BY UNIT
# Every cell name in the flat netlist begins with its unit's instance path.
set units {}
set netlist [open $out/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+)\s+\\?(\S+)} $line -> master name]} continue
    set unit (top)
    regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)[./]} $name -> unit
    set area [get_property [get_lib_cells */$master] area]
    dict incr counts $unit
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $area}]
}
close $netlist
set report [open $out/synth_counts.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    set count [dict get $counts $unit]
    set area [dict get $units $unit]
    puts $report [format "%-24s %8d %12.1f" $unit $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
close $report
