# FLOORPLAN
# Outline of the L die in microns, on the site grid (0.48 x 3.78 um). The notch is the northeast quarter of the box.
# The core is the same L drawn in by one site and one row, which keeps the outer rails inside the die.
set box_width 2189.76
set box_height 1878.66
set notch_width 1089.6
set notch_height 945.0
set core_margin_x 3.84
set core_margin_y 3.78
set target_utilization 0.56
set waist_bottom 730.0
set waist_top 1430.0

# MACROS
set macro_edge_clearance 40.0
set macro_pin_channel 100.0
set macro_stack_corridor 200.0
set macro_halo 6.0
set macro_gap 1.8                      ;# least space between two macros, the well spacing of NW.b1
set lane_band_height 120.0
set fill_rows_height 250.0
set edge_passage 60.0

# REGIONS
# Rectangles that share out the core for the density budget, as x1 y1 x2 y2. Together they cover the L.
set region_lanes_south {0 0 1011.04 366.66}
set region_lanes_north {0 366.66 1011.04 730.0}
set region_street {1011.04 257.04 1341.44 933.66}
set region_fill {1011.04 0 2189.76 257.04}
set region_line_buffer {1341.44 257.04 2189.76 933.66}
set region_elbow {0 730.0 1011.04 933.66}
set region_arm {0 933.66 1100.16 1430.0}
set region_translation {0 1430.0 1100.16 1878.66}
set region_density_limit 0.60
set decap_fraction 0.05
set spare_fraction 0.02

# PLACEMENT
# The arm, the densest region, reached 60.6% with decap at 0.55 once the ports had buffers, and 59.5% at 0.54.
set place_density 0.54
# Sign-off times the slow corner with maximum RC, about 11% above the nominal extraction that the flow repairs
# on, so capacitance is repaired with a margin of that size.
set cap_margin 10

# SPARE CELLS
# A grid pitch of 160 um leaves a spare flop 113 um from the farthest point of a grid cell. The reach is measured
# on 20 um samples and leaves the rest of the specification's 150 um to the points between them.
set spare_pitch 160.0
set spare_reach 140.0
set spare_cells {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2}
set spare_tie_fanout 8

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.15
set sram_clock_lead 0.3
set hold_margin 0.1                    ;# SRAM input hold worsens from the placement estimate to the routes

# ROUTING
# The routed repair times the nominal extraction, and sign-off has read setup 0.27 to 0.29 ns worse on the same
# routes (run r07 and later trials), most of it on weak gates that drive long wires. The repair aims that much
# above zero.
set setup_margin 0.3
set signal_bottom_layer Metal1
set signal_top_layer Metal5
set supply_top_layer TopMetal1
set route_layer_adjustment {Metal1-Metal5 0.05}
set decap_cell sg13g2_decap_8
set decap_margin 0.005
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
