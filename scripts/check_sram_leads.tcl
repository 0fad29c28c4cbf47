source flow/setup.tcl
read_db $::env(LEAD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead_stage $::env(LEAD_STAGE)
source flow/sram_lead_check.tcl
