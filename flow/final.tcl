source flow/setup.tcl
read_def $build/eco_spliced.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
check_placement

# ECO CHECKS
# The ECO rewires spare cells and adds none.
set file [open $build/eco_start.txt]
set cells_before [lindex [read $file] 1]
close $file
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "eco: the instance count went from $cells_before to $cells_after" }

drt::check_drc -output_file $build/6_final_drc.rpt
set report [open $build/6_final_drc.rpt]
set drc_violations [regexp -all {violation type:} [read $report]]
close $report
set antenna_violations [check_antennas -report_file $build/6_final_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: final layout with $cells_after instances, $unrouted unrouted nets, $drc_violations router violations,\
    $antenna_violations antenna violations"

# DECAP SHARE
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $decap_cell} {
        set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set share [expr {$decap_area / $row_area}]
puts [format "decap: %.2f%% of the row area in the final layout" [expr {100 * $share}]]
if {$share < $decap_fraction} {
    error [format "decap covers %.2f%% of the row area, short of %.0f%%" [expr {100 * $share}] [expr {100 * $decap_fraction}]]
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING
# One extraction, read once for each corner with its capacitance scale, as the routed stage does. The paths
# through every changed net are listed at the slow corner for setup and at the fast one for hold.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
write_corner_spef $build/6_final.spef $slow_capacitance_scale $build/6_final_slow.spef
write_corner_spef $build/6_final.spef $fast_capacitance_scale $build/6_final_fast.spef
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
set file [open $build/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file
set paths [open $build/6_final_eco_paths.txt w]
foreach name $eco_nets {
    if {[string match spare_tie_* $name]} continue
    foreach {delay corner} {max slow min fast} {
        set found [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
        if {[llength $found] == 0} {
            puts $paths [format "%-40s %-5s %-4s untimed" $name $delay $corner]
            continue
        }
        set path [lindex $found 0]
        puts $paths [format "%-40s %-5s %-4s %8.3f  %s -> %s" $name $delay $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/6_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_final_hold_paths.rpt
source flow/critical_nets.tcl
write_critical_wires $build/6_final_critical.txt $fill_setup_slack
set summary [open $build/6_final_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances $cells_after"
puts $summary "unrouted_nets $unrouted"
puts $summary "drc_violations $drc_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
