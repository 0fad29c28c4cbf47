# Macros are found by master and name, whatever separator synthesis left in the flattened names.
set row_height 3.78
set site_width 0.48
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
# Lanes 0 to 3 form the southern group and lanes 4 to 7 the northern one, each a low strip (pins north) under its
# lane band and a high strip (pins south) over it, so that both strips face the lane logic. The waist between
# the groups stays free of macros.
set dictionary_width 236.8
set dictionary_height 118.78
set south_low_y $core_margin_y
set south_high_y [snap_down [expr {$waist_bottom - $dictionary_height}] $row_height]
set north_low_y [snap_up $waist_top $row_height]
set north_high_y [expr {$box_height - $core_margin_y - $dictionary_height}]
dict for {lane halves} $dictionaries {
    set column [expr {$lane % 4}]
    set x [expr {$core_margin_x + $column * $dictionary_width}]
    if {$lane < 4} {
        place_sram [dict get $halves low] $x $south_low_y MX
        place_sram [dict get $halves high] $x $south_high_y R0
    } else {
        place_sram [dict get $halves low] $x $north_low_y MX
        place_sram [dict get $halves high] $x $north_high_y R0
    }
}
set column_east [expr {$core_margin_x + 4 * $dictionary_width}]

# TRANSLATION ENTRIES
# A stack on the south edge, a corridor east of the southern dictionary strip, both with pins north.
set entry_height 118.78
set entry_x [snap_up [expr {$column_east + $macro_stack_corridor}] $site_width]
set y $core_margin_y
dict for {entry inst} $entries {
    place_sram $inst $entry_x $y MX
    set y [snap_up [expr {$y + $entry_height + $macro_pin_channel + 4.0}] $row_height]
}

# LINE BUFFER
# Four banks stacked under the notch's south edge, pins north, bank 0 on top beside the line pins. Each pin edge
# faces a channel of rows, and the output registers sit in the top one against the notch edge.
# The stack stands a full corridor east of the notch's inner corner, because the first trial placement with 100 um
# there overflowed in global routing all along the stack's west side, where the hub's wires reach the banks.
set bank_height 64.36
set bank_x [snap_up [expr {$notch_x + $macro_stack_corridor}] $site_width]
set y [snap_down [expr {$notch_y - $macro_pin_channel - 2.0 - $bank_height}] $row_height]
foreach bank [lsort -integer [dict keys $banks]] {
    place_sram [dict get $banks $bank] $bank_x $y MX
    set y [snap_down [expr {$y - $macro_pin_channel - 2.0 - $bank_height}] $row_height]
}
