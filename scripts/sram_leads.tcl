source scripts/corner_libraries.tcl
read_db $::env(LEAD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PARASITICS
# The stored global route is not kept, so it is made again from the same database and settings.
switch $::env(LEAD_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global {
        set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
        foreach {layer adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(LEAD_PARASITICS)
    }
}

source flow/sram_leads.tcl
write_sram_lead_table [sram_lead_table [[sta::cmd_corner] name]] $::env(LEAD_REPORT)
