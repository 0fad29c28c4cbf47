source flow/setup.tcl
source flow/critical_nets.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each corner reads its own copy of one extraction, as the routed timing does, and the worst endpoints are
# written for each.
proc time_corners {name} {
    global build slow_capacitance_scale fast_capacitance_scale
    set spef $::env(FILL_TIMING_DIR)/$name.spef
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    write_corner_spef $spef $slow_capacitance_scale $::env(FILL_TIMING_DIR)/${name}_slow.spef
    write_corner_spef $spef $fast_capacitance_scale $::env(FILL_TIMING_DIR)/${name}_fast.spef
    read_spef -corner slow $::env(FILL_TIMING_DIR)/${name}_slow.spef
    read_spef -corner fast $::env(FILL_TIMING_DIR)/${name}_fast.spef
    set report [open $::env(FILL_TIMING_DIR)/${name}_endpoints.tsv w]
    foreach {corner delay check} {slow max setup fast min hold} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack] {
            puts $report [join [list $check $corner [format %.4f [get_property $path slack]] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
        }
    }
    close $report
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "fill timing: %s setup %.3f ns (slow), hold %.3f ns (fast)" $name $setup $hold]
    return [list $setup $hold]
}

set ::clock_tree_built 1
read_sdc constraints/cdu_func.sdc
set_propagated_clock [all_clocks]
lassign [time_corners without_fill] setup_without hold_without

# FILL
# The fill is drawn into the supply grid of VSS. Tied to ground, each fill shape adds the most capacitance that
# it can to the wires beside it, which bounds the effect of the floating fill of the layout.
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set boxes [open $::env(FILL_BOXES)]
set count 0
while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbSBox_create $swire $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] STRIPE
    incr count
}
close $boxes
if {$count == 0} { error "no fill boxes in $::env(FILL_BOXES)" }
puts "fill timing: $count fill boxes drawn"
lassign [time_corners with_fill] setup_with hold_with

# NETS NEAR FAILING
# After a first fill, the nets of every path that the fill brings within the given slack of failing are listed
# for the second.
if {[info exists ::env(FILL_CRITICAL)]} {
    write_critical_wires $::env(FILL_CRITICAL) $fill_guard_slack
    exit
}

set summary [open $::env(FILL_TIMING_DIR)/summary.txt w]
puts $summary [format "setup_without_fill_ns %.3f" $setup_without]
puts $summary [format "hold_without_fill_ns %.3f" $hold_without]
puts $summary [format "setup_with_fill_ns %.3f" $setup_with]
puts $summary [format "hold_with_fill_ns %.3f" $hold_with]
close $summary
if {$setup_with < 0 || $hold_with < 0} {
    error [format "with the fill tied to ground, setup is %.3f ns and hold %.3f ns" $setup_with $hold_with]
}
