source flow/setup.tcl
read_def $build/eco_spliced.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set block [ord::get_db_block]
check_placement

# CHECKS
set file [open $build/eco_start.txt]
set cells_before [lindex [read $file] 1]
close $file
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "eco: the instance count went from $cells_before to $cells_after" }

drt::check_drc -output_file $build/eco_drc_final.rpt
set report [open $build/eco_drc_final.rpt]
set drc_violations [regexp -all {violation type:} [read $report]]
close $report
set antenna_violations [check_antennas -report_file $build/eco_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: final layout with $cells_after instances, $unrouted unrouted nets, $drc_violations router violations,\
    $antenna_violations antenna violations"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING OF THE ECO NETS
# One extraction, read once for each corner with its capacitance scale, as the routed stage does.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
write_corner_spef $build/eco.spef $slow_capacitance_scale $build/eco_slow.spef
write_corner_spef $build/eco.spef $fast_capacitance_scale $build/eco_fast.spef
read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef
set file [open $build/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file
set paths [open $build/eco_paths.txt w]
foreach name $eco_nets {
    if {[string match spare_tie_* $name]} continue
    foreach {delay corner} {max slow min fast} {
        set found [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
        if {[llength $found] == 0} {
            puts $paths [format "%-36s %-5s %-4s untimed" $name $delay $corner]
            continue
        }
        set path [lindex $found 0]
        puts $paths [format "%-36s %-5s %-4s %8.3f  %s -> %s" $name $delay $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.rpt
source flow/critical_nets.tcl
write_critical_wires $build/eco_critical.txt $fill_setup_slack
set summary [open $build/eco_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances $cells_after"
puts $summary "unrouted_nets $unrouted"
puts $summary "drc_violations $drc_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
