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
# through a via stack. VDD rails lie at even multiples of the 3.78 um row height and VSS rails at odd ones. The
# offset places a strap's centre above the core's foot, so each 1 um strap lies in the gap between a rail of the
# other net 1.39 um below and one of its own 2.39 um above. A Metal5 strap must stay within such a gap: one that
# reaches the Metal5 pads of the rail stacks, of either net, leaves those rails unconnected and stops the grid
# generator at its channel repair. Widening the straps downward from the same centres did that at 1.5 and 2 um.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 22.68 -spacing 10.34 -offset 8.95
# A second strap of each net fills the gap above the first one's own rail (centres 17.01 um and 28.35 um above
# the die's foot), and is trimmed below to the rows where the rails crowd.
add_pdn_stripe -grid core -layer Metal5 -width $band_strap_width -pitch 22.68 \
    -spacing [expr {11.34 - $band_strap_width}] -offset 13.23
# The TopMetal1 straps start 45 um in, which puts a VDD strap over the west end of the line banks. At 15 um it
# stood at the west mouths of the bank channels, where its via stacks took the vertical tracks that the channel
# wires turn into (global route overflow 387 there, 136 after the shift).
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 45.0
# Each rail stack is kept to four cut columns, so that most of the Metal2 and Metal4 tracks under a strap stay
# free between the rails. With full-width stacks a strap's columns kept two vertical tracks or fewer, and 11 gcell
# edges overflowed at the first global route, most of them there (2 with four columns, run r09e).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4 within 39 um of their pin edge, so Metal5 straps at a short pitch
# cross every pin there.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# BAND STRAPS
# With the west taps alone, east-west current has only the Metal5 straps and the rails, and where the macros cut
# the core straps the rails took about a third of it. The second straps stay in the lane bands and the elbow as
# far as the first straps of the street, and in the rows beside each west tap, and are taken off everywhere else
# with their top vias. Metal5 is also the top signal layer and carries the line to the notch. Second straps
# across the street and in the fill rows beside the south taps put 5 gcell edges over at the column's west edge
# and cost 0.35 ns between the fill master and the line aligner.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set band_east [expr {[lindex $region_street 0] + $band_street_reach}]
set band_regions {}
foreach {low_y high_y} $strip_rows {
    lappend band_regions [list 0 [expr {$low_y + $dictionary_height}] $band_east $high_y]
}
set elbow_bottom [expr {[lindex $strip_rows end] + $dictionary_height}]
lappend band_regions [list 0 $elbow_bottom $band_east [expr {$notch_y + $tap_row_reach}]]
foreach tap {1 2 3 4 5} {
    set y [expr {($tap - 0.5) * $box_height / 5}]
    lappend band_regions [list 0 [expr {$y - $tap_row_reach}] $tap_row_length [expr {$y + $tap_row_reach}]]
}
set band_regions [lmap region $band_regions { lmap value $region { expr {round($value * $units)} } }]

# Parts of the span x1 to x2 at height y that lie in the regions, merged where they overlap
proc band_pieces {regions x1 x2 y} {
    set pieces {}
    foreach region $regions {
        lassign $region left bottom right top
        if {$y < $bottom || $y > $top} continue
        set left [expr {max($left, $x1)}]
        set right [expr {min($right, $x2)}]
        if {$left < $right} { lappend pieces [list $left $right] }
    }
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        if {[llength $merged] && [lindex $piece 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $piece 1])}]
        } else {
            lappend merged $piece
        }
    }
    return $merged
}

# Top vias outside the regions go first. Each piece of strap is then cut back to its outermost vias, since metal
# beyond them carries no current, and a piece with fewer than two vias is dropped.
set band_width [expr {round($band_strap_width * $units)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set straps_kept 0
set vias_kept 0
set vias_dropped 0
foreach name {VDD VSS} {
    set swire_vias {}
    set swire_straps {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $metal5 && [$box getDY] == $band_width && [$box getDX] > [$box getDY]} {
                    lappend swire_straps [list $swire $box $y]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5"} continue
            set pads [lmap shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $metal5} continue
                $shape getDY
            }]
            if {$band_width ni $pads} continue
            if {[list [$box xMin] [$box xMax]] in [band_pieces $band_regions [$box xMin] [$box xMax] $y]} {
                dict lappend swire_vias $y [list [$box xMin] [$box xMax] $box]
            } else {
                odb::dbSBox_destroy $box
                incr vias_dropped
            }
        }
    }
    foreach strap $swire_straps {
        lassign $strap swire box y
        set bottom [$box yMin]
        set top [$box yMax]
        set pieces [band_pieces $band_regions [$box xMin] [$box xMax] $y]
        set vias [expr {[dict exists $swire_vias $y] ? [dict get $swire_vias $y] : {}}]
        odb::dbSBox_destroy $box
        foreach piece $pieces {
            lassign $piece left right
            set inside [lmap via $vias {
                if {[lindex $via 0] < $left || [lindex $via 1] > $right} continue
                set via
            }]
            if {[llength $inside] < 2} {
                foreach via $inside {
                    odb::dbSBox_destroy [lindex $via 2]
                    incr vias_dropped
                }
                continue
            }
            incr vias_kept [llength $inside]
            set left [tcl::mathfunc::min {*}[lmap via $inside { lindex $via 0 }]]
            set right [tcl::mathfunc::max {*}[lmap via $inside { lindex $via 1 }]]
            odb::dbSBox_create $swire $metal5 $left $bottom $right $top STRIPE
            incr straps_kept
        }
    }
}
puts "band straps: $straps_kept pieces of Metal5 with $vias_kept top via arrays, $vias_dropped arrays taken off"

# CHANNEL MOUTHS
# A TopMetal1 strap over the west end of the line buffer column takes, with the stacks on every rail beneath it,
# all vertical tracks of Metal2 and Metal4 across its width at the west mouths of the channels, where the wires
# of the lower banks climb to the line pins (global route overflow 204, run r08). Stacks on straps that come
# within the clearance of the column's west edge are removed between its foot and the notch, up to the Metal5
# pads of the top vias, which also join the Metal5 straps. The rails are fed from the next strap of their net,
# 100 um on.
set mouth_left [expr {round(($bank_x - $mouth_clearance) * 1000)}]
set mouth_right [expr {round(($bank_x + $mouth_clearance) * 1000)}]
set mouth_bottom [expr {round($bank_column_foot * 1000)}]
set mouth_top [expr {round($notch_y * 1000)}]
set removed 0
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < $mouth_left || $x > $mouth_right || $y < $mouth_bottom || $y > $mouth_top} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "channel mouths: $removed rail vias removed under the straps at the line buffer column's west edge"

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
