# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/3_place_hold_paths.rpt
report_failing_paths > $build/3_place_failing.rpt
set summary [open $build/3_place_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"

# UTILIZATION
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} { incr macro_area $area } else { incr cell_area $area }
}
set core_area [expr {($box_width * $box_height - $notch_width * $notch_height) * 1e6}]
puts $summary "cell_area_um2 [format %.0f [expr {$cell_area / 1e6}]]"
puts $summary "macro_area_um2 [format %.0f [expr {$macro_area / 1e6}]]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "instances [llength [$block getInsts]]"

# CONGESTION
# Global routing here only measures overflow, and its routes are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $build/3_place_congestion.rpt -verbose
estimate_parasitics -global_routing
puts $summary "groute_setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "groute_setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $summary
