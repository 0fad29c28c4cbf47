source flow/setup.tcl
if {[info exists ::env(CLOCK_NETLIST)]} {
    read_verilog $::env(CLOCK_NETLIST)
    link_design $::env(CLOCK_TOP)
} else {
    read_db $::env(CLOCK_DB)
}
read_sdc $::env(FLOW_SDC)
source flow/clock_tree_check.tcl
