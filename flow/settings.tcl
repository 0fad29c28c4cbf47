# FLOORPLAN
# Outline of the L die in microns, on the site grid (0.48 x 3.78 um). The notch is the northeast quarter of the box.
# The core is the same L drawn in by one site and one row, which keeps the outer rails inside the die.
set box_width 2799.84
set box_height 2328.48
set notch_width 1399.68
set notch_height 1164.24
set core_margin_x 3.84
set core_margin_y 3.78
set target_utilization 0.56
set waist_bottom 900.0
set waist_top 1400.0

# MACROS
set macro_edge_clearance 40.0
set macro_pin_channel 100.0
set macro_stack_corridor 200.0
set macro_halo 6.0

# ROUTING
set signal_bottom_layer Metal1
set signal_top_layer Metal5
set supply_top_layer TopMetal1

# PLACEMENT
set place_density 0.60
