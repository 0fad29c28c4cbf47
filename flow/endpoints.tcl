source flow/setup.tcl
read_db $build/6_final.odb

# PARASITICS BY CORNER
# Each corner reads its own copy of the routed extraction: the slow corner at the maximum capacitance and the
# fast corner at the minimum, as sign-off reads them.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc constraints/cdu_func.sdc
set_propagated_clock [all_clocks]

# WORST ENDPOINTS
set report [open $::env(ENDPOINTS) w]
foreach {corner delay check} {slow max setup fast min hold} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        puts $report [join [list $check $corner [format %.4f [get_property $path slack]] $endpoint $startpoint] \t]
    }
}
close $report
