set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# NETLIST, PARASITICS AND CONSTRAINTS
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
}
source scripts/corner_libraries.tcl
read_verilog $views/cdu.v
link_design cdu
read_spef $views/cdu_$corner.spef
read_sdc $views/cdu_$mode.sdc

# CHECKS
# Spare cells and a few unloaded clock buffers drive nets without wires, which the SPEF leaves out. Every net that
# has a load must have its wires.
check_setup -verbose
report_parasitic_annotation
set bare 0
foreach net [get_nets *] {
    if {[get_property $net wire_capacitance] > 0} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    if {[llength [get_ports -quiet -of_objects $net]] > 0} continue
    puts "no wires: [get_full_name $net]"
    incr bare
}
puts "sdc $mode $corner setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]] bare $bare"
