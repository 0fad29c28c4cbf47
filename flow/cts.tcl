source flow/setup.tcl
read_db $build/3_place.odb
run_hook optimization
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TREE
# The SRAM clock pins leave the clock net while the tree is built, so that the tree balances the registers
# alone. The SRAM clock step hangs them from the finished tree.
source flow/sram_leads.tcl
foreach inst [sram_macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} { $iterm disconnect }
    }
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
source flow/sram_clock_taps.tcl
source flow/clock_tree_check.tcl

# PORT BUDGETS
# The port delays count from the mean arrival of the clock at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ENABLE TREE
# The shift mode times scan_en to every scan flop and clock gate, so its net must be a buffer tree by now.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > 16} {
    error "scan_en drives [llength [$scan_enable getITerms]] pins without a buffer tree"
}

# REPAIR
repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
source flow/clock_tree_check.tcl
set lead_stage 4_cts
source flow/sram_lead_check.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
set stage 4_cts
source flow/report.tcl
