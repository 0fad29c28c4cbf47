source flow/setup.tcl
read_db $build/4_cts.odb
run_hook optimization
exec python3 scripts/scale_rules.py $extraction_rules $slow_capacitance_scale $slow_extraction_rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DECAP
source flow/decap.tcl
check_placement

# GLOBAL ROUTE
file delete $build/5_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/5_route_congestion.rpt -verbose
# The report names every gcell edge that is short of tracks, and later incremental routes rewrite it, so the
# count is taken here.
set global_route_overflow 0
if {[file exists $build/5_route_congestion.rpt]} {
    set report [open $build/5_route_congestion.rpt]
    set global_route_overflow [regexp -all {violation type:} [read $report]]
    close $report
    file copy -force $build/5_route_congestion.rpt $build/5_route_congestion_first.rpt
}
estimate_parasitics -global_routing

# SRAM LEADS AFTER THE GLOBAL ROUTE
# The database is kept as the global route found it, before the repair, for the record of the SRAM leads.
source flow/sram_leads.tcl
foreach corner {slow fast} {
    write_sram_lead_table [sram_lead_table $corner] $build/5_groute_sram_leads_$corner.txt
}
write_db $build/5_groute.odb

global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# DETAILED ROUTE
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $signal_top_layer

# FILL
# Fill cells alone close the rows. Decap was placed before routing, as a share of the rows, and is not used as
# filler. The rows are filled before the routed repair, which legalizes its changes against full rows.
filler_placement $fill_cells

run_hook routed
set antenna_violations [check_antennas -report_file $build/5_route_antennas.rpt]

write_db $build/5_route.odb
write_def $build/5_route.def

# ROUTED TIMING
# The timer reads the extracted parasitics back from SPEF, one copy for each corner, so the reports below time
# the routed wires as sign-off does.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/5_route.spef
write_corner_spef $build/5_route.spef $slow_capacitance_scale $build/5_route_slow.spef
write_corner_spef $build/5_route.spef $fast_capacitance_scale $build/5_route_fast.spef
read_spef -corner slow $build/5_route_slow.spef
read_spef -corner fast $build/5_route_fast.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/5_route_setup_paths.rpt
source flow/critical_nets.tcl
write_critical_wires $build/5_route_critical.txt $fill_setup_slack
report_checks -path_delay min -group_path_count 5 > $build/5_route_hold_paths.rpt
set summary [open $build/5_route_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $fill_cells $decap_cell]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary "antenna_violations $antenna_violations"
puts $summary "global_route_overflow $global_route_overflow"

# UNROUTED NETS
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $summary "unrouted_nets $unrouted"
set report [open $build/5_route_drc.rpt]
puts $summary "drc_violations [regexp -all {violation type:} [read $report]]"
close $report
close $summary
