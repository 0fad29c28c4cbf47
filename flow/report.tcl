# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/${stage}_hold_paths.rpt
run_hook report_paths
set summary [open $build/${stage}_summary.txt w]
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
# Global routing here only measures overflow, and its routes are not kept. The router writes its report only
# when it finds overflow, so an older report is deleted first.
file delete $build/${stage}_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing
puts $summary "groute_setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "groute_setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $summary
