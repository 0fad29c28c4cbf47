source flow/setup.tcl
read_verilog $build/1_synth.v
link_design cdu
read_sdc $::env(FLOW_SDC)
source $rc_settings

# OUTLINE
# The die is the L itself, so the notch lies outside the block for placement, routing and the abstract.
set notch_x [expr {$box_width - $notch_width}]
set notch_y [expr {$box_height - $notch_height}]
set outline [list 0 0 $box_width 0 $box_width $notch_y $notch_x $notch_y $notch_x $box_height 0 $box_height]
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$box_width - $core_margin_x}]
set top [expr {$box_height - $core_margin_y}]
set inner_x [expr {$notch_x - $core_margin_x}]
set inner_y [expr {$notch_y - $core_margin_y}]
set core [list $left $bottom $right $bottom $right $inner_y $inner_x $inner_y $inner_x $top $left $top]
initialize_floorplan -die_area $outline -core_area $core -site CoreSite
make_tracks

# MACROS AND PINS
source flow/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pins.tcl

# SCAN FLOPS
# The swap comes before the grid, which keeps the cell edits clear of the supply wiring.
source flow/scan_swap.tcl

# POWER GRID
source flow/power.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
