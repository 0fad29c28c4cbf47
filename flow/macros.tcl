# Macros are found by master and name, whatever separator synthesis left in the flattened names.
set row_height 3.78
set notch_x [expr {$box_width - $notch_width}]
set notch_y [expr {$box_height - $notch_height}]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set dictionaries {}
set entries {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_lane\\?\[(\d+)\\?\]\W+u_lane\W+u_dict_(high|low)\W+u_ram$} $name -> lane half]} {
        dict set dictionaries $lane $half $inst
    } elseif {[regexp {u_translation\W+g_entry\\?\[(\d+)\\?\]\W+u_entry_ram\W+u_ram$} $name -> entry]} {
        dict set entries $entry $inst
    } elseif {[regexp {u_line_assembler\W+g_bank\\?\[(\d+)\\?\]\W+u_line_ram\W+u_ram$} $name -> bank]} {
        dict set banks $bank $inst
    } else {
        error "macro $name fits no placement rule"
    }
}
if {[dict size $dictionaries] != 8 || [dict size $entries] != 2 || [dict size $banks] != 4} {
    error "expected 8 lanes, 2 translation entries and 4 line banks of macros"
}

# DICTIONARIES
# Both lane groups sit in the southwest corner, lanes 0 to 3 under lanes 4 to 7, so that every lane is a short reach
# from the slot locator and the line assembler in the street east of them. Each group is a low strip (pins north)
# under its lane band and a high strip (pins south) over it, and the high strip of the lower group stands back to
# back with the low strip of the upper one. A passage between the stack and the west edge joins the west ends of
# the bands, so that cells there need not cross a strip. Most band wires still enter from the east, so lane k takes
# column k mod 4 and the lanes with the widest slot windows (3 and 7) sit at that end.
# Neighbours in a strip stand macro_gap apart. Abutted, the Metal1 shapes along their edges come 0.12 um apart
# (M1.b). Up to 0.62 um their edge wells break NW.b, and up to 1.8 um NW.b1 wherever a deck reads the wells of the
# two macros as separate nets.
set dictionary_width 236.8
set dictionary_height 118.78
set dictionary_pitch [expr {$dictionary_width + $macro_gap}]
set group_bottom $core_margin_y
set strip_rows {}
foreach group {0 1} {
    set low_y $group_bottom
    set high_y [snap_up [expr {$low_y + $dictionary_height + $lane_band_height}] $row_height]
    for {set column 0} {$column < 4} {incr column} {
        set halves [dict get $dictionaries [expr {4 * $group + $column}]]
        set x [expr {$core_margin_x + $edge_passage + $column * $dictionary_pitch}]
        place_sram [dict get $halves low] $x $low_y MX
        place_sram [dict get $halves high] $x $high_y R0
    }
    lappend strip_rows $low_y $high_y
    set group_bottom [snap_up [expr {$high_y + $dictionary_height}] $row_height]
}

# STRIP GAPS
# The gaps were checked clean with nothing in them, so they are closed to wires on the layers that the macros
# block. A 1.8 um gap would otherwise take two or three tracks of each layer right beside the macro edges.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach y $strip_rows {
    for {set column 1} {$column < 4} {incr column} {
        set x2 [expr {$core_margin_x + $edge_passage + $column * $dictionary_pitch}]
        set x1 [expr {$x2 - $macro_gap}]
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
                [expr {round($x1 * $units)}] [expr {round($y * $units)}] \
                [expr {round($x2 * $units)}] [expr {round(($y + $dictionary_height) * $units)}]
        }
    }
}

# TRANSLATION ENTRIES
# A stack in the northwest arm, against its north edge with pins south, so that the translation unit has the arm
# to itself and the corridor east of the stack. Of all units it has the fewest wires to the others (some 170,
# nearly all to the fill master), so it can sit farthest from the decode path. A passage on the west side opens
# the channel between the entries at both ends, as for the lane bands.
set entry_height 118.78
set entry_top_y [expr {$box_height - $core_margin_y - $entry_height}]
set entry_low_y [snap_down [expr {$entry_top_y - $macro_pin_channel - 2.0 - $entry_height}] $row_height]
set entry_x [expr {$core_margin_x + $edge_passage}]
place_sram [dict get $entries 1] $entry_x $entry_top_y R0
place_sram [dict get $entries 0] $entry_x $entry_low_y R0

# LINE BUFFER
# Four banks in a column near the east edge, pins north, bank 0 at the bottom and bank 3 on top under the line
# pins. Bank m holds line bits 64m to 64m + 63, and the pins run from bit 0 eastward, so the bits of the top bank
# stand right over it and those of the lowest bank at the corridor end, where their wires climb the corridor. With
# bank 0 on top, the 64 wires of the lowest bank climbed the east passage, whose two supply straps leave it few
# vertical tracks, and global routing overflowed there and at the channel mouths (607 after placement, 66 with the
# banks turned round). The fill rows under the column are deep enough for the fill master and the line aligner
# beside the fill pins. With shallow fill rows the aligner spread over two bank channels, and its routed paths
# missed by 1.5 ns. The height left up to the notch is shared evenly among the four channels. Every channel opens
# west into the corridor and east into a passage along the edge. The first trial with the column flush east routed
# wires between channels straight through the banks.
set bank_width 784.48
set bank_height 64.36
set bank_x [expr {$box_width - $core_margin_x - $edge_passage - $bank_width}]
set bank_y [snap_up [expr {$core_margin_y + $fill_rows_height}] $row_height]
set bank_column_foot $bank_y
set channel [expr {($notch_y - $core_margin_y - $bank_y - 4 * $bank_height) / 4}]
if {$channel < $macro_pin_channel} {
    error "the line buffer channels would be [format %.1f $channel] um, short of $macro_pin_channel"
}
set channel_spans {}
foreach bank {0 1 2 3} {
    place_sram [dict get $banks $bank] $bank_x $bank_y MX
    set channel_bottom [expr {$bank_y + $bank_height}]
    set bank_y [snap_down [expr {$bank_y + $bank_height + $channel}] $row_height]
    lappend channel_spans $channel_bottom [expr {min($bank_y, $notch_y - $core_margin_y)}]
}

# CHANNEL MOUTHS
# The fetch queue sits by the request pins and spread over the west mouth of the top channel, the one passage
# from the corridor to the line pins along the notch, and other logic filled the mouths below. The wires of
# those cells overflowed the horizontal tracks there (57 at the first global route once the strap stacks were
# gone). Soft blockages keep the placer's cells out of every mouth, while repair buffers may still stand in them.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]]
    $blockage setSoft
}
foreach {bottom top} $channel_spans {
    soft_blockage [expr {$bank_x - $mouth_blockage_west}] $bottom [expr {$bank_x + $mouth_blockage_east}] $top
}

# The wires of the lower banks climb the corridor along the column's west edge, where a gcell at the top bank's
# corner overflowed, so the strip beside the column is kept clear of the placer's cells too. It runs on down to
# the die's foot, where the fill rows under the column met the same wires (four edges of run r12).
soft_blockage [expr {$bank_x - $mouth_blockage_west}] $core_margin_y $bank_x [expr {$notch_y - $core_margin_y}]

# NORTH LANE BAND
# The translation unit fills the arm and spills into the west end of the north lane band, and from there its
# wires reach the arm only through the passage along the west edge, since the strips block Metal1 to Metal4.
# With the clock gates that passage overflowed (170 to 220 edges at the first global route of run r12). A soft
# blockage over the band's west end keeps the spill out, and lane 4's cells keep the rest of its column.
set north_band_bottom [expr {[lindex $strip_rows 2] + $dictionary_height}]
set north_band_top [lindex $strip_rows 3]
set north_band_west [expr {$core_margin_x + $edge_passage}]
soft_blockage $north_band_west $north_band_bottom [expr {$north_band_west + $band_blockage_width}] $north_band_top
