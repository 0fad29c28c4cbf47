# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 carries the current in from the taps, and Metal5 spreads it east and west. Every rail joins TopMetal1
# through a via stack. Each Metal5 strap is centred on a rail of its own net (VDD rails lie at odd multiples of
# the 3.78 um row height, VSS rails at even ones) and is narrow enough to clear the stacks on the rails beside
# it; a strap that runs next to a rail of the other net would block every stack along that rail.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 22.68 -spacing 10.34 -offset 8.95
# The TopMetal1 straps start 45 um in, which puts a VDD strap over the west end of the line banks. At 15 um it
# stood at the west mouths of the bank channels, where its via stacks took the vertical tracks that the channel
# wires turn into (global route overflow 387 there, 136 after the shift).
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 45.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4 within 39 um of their pin edge, so Metal5 straps at a short pitch
# cross every pin there.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TAPS
# Five TopMetal1 pins a rail on the south edge and five on the west edge, where the chip's TopMetal2 straps come
# down. No other grid shape is a pin, so the grid is fed at the taps alone.
set block [ord::get_db_block]
set tap_length 10.0
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]

proc straps {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            if {[$wire getDY] > [$wire getDX]} { lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
        }
    }
    lsort -integer -index 0 $found
}

proc add_tap {bterm layer x1 y1 x2 y2} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set length [expr {round($tap_length * 1000)}]

    # south edge: the strap nearest each fifth of the width, at its lower end by the edge
    set lowest [tcl::mathfunc::min {*}[lmap strap [straps $net $tap_layer] { lindex $strap 1 }]]
    set reaching {}
    foreach strap [straps $net $tap_layer] {
        if {[lindex $strap 1] <= $lowest + $length} { lappend reaching $strap }
    }
    for {set tap 0} {$tap < 5} {incr tap} {
        set target [expr {round(($tap + 0.5) * $box_width / 5 * 1000)}]
        set best [lindex [lsort -integer -index 0 [lmap strap $reaching {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $target)}] $strap
        }]] 0 1]
        lassign $best x1 y1 x2 y2
        add_tap $bterm $tap_layer $x1 $y1 $x2 [expr {$y1 + $length}]
    }

    # west edge: the westmost strap, at five heights along the full edge
    lassign [lindex [straps $net $tap_layer] 0] x1 y1 x2 y2
    for {set tap 0} {$tap < 5} {incr tap} {
        # Centres snap to 10 nm, so that both pin edges stay on the 5 nm drawing grid of the top metals.
        set center [expr {10 * round(($tap + 0.5) * $box_height / 5 * 100)}]
        add_tap $bterm $tap_layer $x1 [expr {$center - $length / 2}] $x2 [expr {$center + $length / 2}]
    }
}
