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

# SCAN PORT BUFFERS
# A chain starts and ends wherever its flops stand, so the port buffers of the scan inputs and outputs are left
# near those flops, up to 455 um from their pins in a trial of this flow. Each is moved to its pin here, and held
# in place from then on, so that the long wire stays inside the block and the pin sees only the buffer.
# Repair moves cells on its own, so the buffers are moved last and legalized again.
set block [ord::get_db_block]
set core_left [expr {int($core_margin_x * [$block getDbUnitsPerMicron])}]
set scan_port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]] && ![string match {scan_in*} [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        $buffer setLocation [expr {max([$pin xMin], $core_left)}] [$pin yMin]
        $buffer setPlacementStatus PLACED
        lappend scan_port_buffers $buffer
    }
}
if {[llength $scan_port_buffers] != 16} { error "found [llength $scan_port_buffers] scan port buffers, not 16" }

detailed_placement
check_placement
foreach buffer $scan_port_buffers {
    $buffer setPlacementStatus FIRM
}

# UNLOADED TIE CELLS
# Synthesis leaves buffers without loads in the slot locator, 900 of them behind one tie cell. Global placement
# removes the buffers and keeps the tie cell, so every tie cell that drives nothing is removed here.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] ||
        [lsearch [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1] >= 0)} continue
    puts "removed tie cell [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
set stage 3_place
source flow/report.tcl
