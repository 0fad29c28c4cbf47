source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def
source flow/report.tcl
