source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
# Spares come after stitching, which keeps the spare flops out of the chains.
source flow/spares.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Scan inputs are joined to their chains only now, so the
# buffers come after stitching.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
# Legalizing moves some cells far from where repair left them (up to 130 um in the first trial, beside the
# macros), so repair runs once more on the legal places and the cells are legalized again.
detailed_placement
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
set stage 3_place
source flow/report.tcl
