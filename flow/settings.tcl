# FLOORPLAN
# Outline of the L die in microns, on the site grid (0.48 x 3.78 um). The notch is the northeast quarter of the box.
# The core is the same L drawn in by one site and one row, which keeps the outer rails inside the die. The box
# gives the frozen netlist a starting utilization of 55.8% in 4,158,605 um2. At 2,189.76 x 1,878.66 um (56.6%)
# the arm, elbow and fill regions reached their budget once the channel mouths were kept free of cells.
set box_width 2200.32
set box_height 1890.0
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
set band_strap_width 2.2               ;# second Metal5 straps, at most 2.7 um between two rails
set tap_row_reach 60.0                  ;# rows beside a tap that keep the second straps, each way
set tap_row_length 400.0                ;# length of those rows from the west edge
set band_street_reach 100.0             ;# second straps reach this far into the street, to its first straps
set mouth_clearance 12.0                ;# straps this close to the line buffer column lose their rail stacks
set mouth_blockage_west 10.0           ;# soft blockages over the channel mouths, from the column's west edge
set mouth_blockage_east 30.0
set band_blockage_width 116.16          ;# west end of the north lane band, kept clear of the placer's cells

# REGIONS
# Rectangles that share out the core for the density budget, as x1 y1 x2 y2. Together they cover the L.
set region_lanes_south {0 0 1011.04 366.66}
set region_lanes_north {0 366.66 1011.04 730.0}
set region_street {1011.04 257.04 1352.0 945.0}
set region_fill {1011.04 0 2200.32 257.04}
set region_line_buffer {1352.0 257.04 2200.32 945.0}
set region_elbow {0 730.0 1011.04 945.0}
set region_arm {0 945.0 1110.72 1430.0}
set region_translation {0 1430.0 1110.72 1890.0}
set region_density_limit 0.60
set decap_fraction 0.05
set spare_fraction 0.02

# PLACEMENT
# The arm, the densest region, reached 60.6% with decap at 0.55 once the ports had buffers, and 59.5% at 0.54.
set place_density 0.54
# Repairs before routing time estimated wires at nominal RC, and sign-off's slow corner has 12% more capacitance,
# so capacitance is repaired there with a margin of about that size.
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
set clock_fanout_limit 8
# The tree builder's skew target. At 0.15 ns its tree had 11 levels, and once routed the registers at the
# northwest corner (spare flops, configuration unit) led those beside the line aligner in the southeast by
# 0.36 ns, where the clock wires detour round the line buffer column. At 0.1 ns it builds 13 levels with shorter
# spans, and the routed spread of the ungated registers fell to 0.32 ns. Below 0.1 ns it builds the same tree.
set clock_max_skew 0.1
set sram_clock_lead 0.3
# The translation entry macros take their enable and address from the lookup logic, the class's tightest inputs
# (+0.18 and +0.20 ns at sign-off, run r09i), while their read paths kept +0.45 and +0.32 ns. A shorter lead
# shares that between the two.
set entry_macro_pattern {u_translation.g_entry*}
set entry_clock_lead 0.15
set sram_lead_limit 0.1                ;# the clock stage fails on a macro this far off its lead
set hold_margin 0.1                    ;# SRAM input hold worsens from the placement estimate to the routes

# ROUTING
# Sign-off times the slow corner on the nominal extraction with every capacitance 12% up, and the fast corner
# with it 12% down. The routed repair extracts with rules scaled to the slow corner, and the routed timing reads
# a copy of the extraction for each corner. Read so, no endpoint with less than 0.2 ns of flow slack was more
# than 0.041 ns more optimistic than sign-off (run r09i; up to 0.324 ns at nominal on r08), and the flow's
# total capacitance lies 2% above sign-off's, so the setup margin covers that gap and capacitance needs none.
set slow_capacitance_scale 1.12
set fast_capacitance_scale 0.88
set setup_margin 0.05
set routed_cap_margin 0
set signal_bottom_layer Metal1
set signal_top_layer Metal5
set supply_top_layer TopMetal1
set route_layer_adjustment {Metal1-Metal5 0.05}
# Fill keeps farther from the clock nets and from every net within the first slack of failing
# (flow/fill_density.py). Tied to ground, the fill at rule distance took up to 0.5 ns from a path of long wires
# (run r09k), so a first fill is timed, and the nets of every path that it brings within the second slack of
# failing are kept clear in the second. The routed repair keeps a share of the period in hand for the fill, and
# ten times that share on the wire capacitance of the nets near its target, about the 7.5% that the fill added
# to all nets of run r08.
set fill_setup_slack 0.15
set fill_guard_slack 0.1
set fill_share 0.0075
set decap_cell sg13g2_decap_8
set decap_margin 0.012                   ;# the routed repair took out up to 0.94 points of row area (run r12)
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
