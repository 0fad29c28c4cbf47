source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
estimate_parasitics -placement

# ACTIVITY
# Without the workload's activity every input and register output toggles in a fifth of the cycles, which is
# above the rate of a decode stream that misses the buffer. The figures are estimates for sizing the grid.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power -corner slow > $build/power_estimate.rpt

# STATIC DROP
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -error_file $build/power_grid_$net.rpt
}
