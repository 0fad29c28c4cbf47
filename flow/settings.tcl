# FLOORPLAN
# Outline of the L die in microns, on the site grid (0.48 x 3.78 um). The notch is the northeast quarter of the box.
# The core is the same L drawn in by one site and one row, which keeps the outer rails inside the die.
set box_width 2189.76
set box_height 1878.66
set notch_width 1619.52
set notch_height 635.04
set core_margin_x 3.84
set core_margin_y 3.78
set target_utilization 0.56
set waist_bottom 890.0
set waist_top 1380.0

# MACROS
set macro_edge_clearance 40.0
set macro_pin_channel 100.0
set macro_stack_corridor 200.0
set macro_halo 6.0
set lane_band_height 200.0
set fill_rows_height 110.0

# REGIONS
# Rectangles that share out the core for the density budget, as x1 y1 x2 y2. Together they cover the L.
set region_lanes_south {0 0 951.04 445.5}
set region_lanes_north {0 445.5 951.04 890.0}
set region_street {951.04 113.4 1401.44 1243.62}
set region_fill {951.04 0 2189.76 113.4}
set region_column {1401.44 113.4 2189.76 1243.62}
set region_elbow {0 890.0 951.04 1243.62}
set region_arm {0 1243.62 570.24 1878.66}
set region_density_limit 0.60
set decap_fraction 0.05
set spare_fraction 0.02

# ROUTING
set signal_bottom_layer Metal1
set signal_top_layer Metal5
set supply_top_layer TopMetal1

# PLACEMENT
set place_density 0.60
