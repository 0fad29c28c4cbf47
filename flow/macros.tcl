# Macros are found by master and name, whatever separator synthesis left in the flattened names.
set row_height 3.78
set site_width 0.48
set notch_x [expr {$box_width - $notch_width}]
set notch_y [expr {$box_height - $notch_height}]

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
# back with the low strip of the upper one. The bands open east only, so lane k takes column k mod 4 and the lanes
# with the widest slot windows (3 and 7) sit at the open end.
set dictionary_width 236.8
set dictionary_height 118.78
set group_bottom $core_margin_y
foreach group {0 1} {
    set low_y $group_bottom
    set high_y [snap_up [expr {$low_y + $dictionary_height + $lane_band_height}] $row_height]
    for {set column 0} {$column < 4} {incr column} {
        set halves [dict get $dictionaries [expr {4 * $group + $column}]]
        set x [expr {$core_margin_x + $column * $dictionary_width}]
        place_sram [dict get $halves low] $x $low_y MX
        place_sram [dict get $halves high] $x $high_y R0
    }
    set group_bottom [snap_up [expr {$high_y + $dictionary_height}] $row_height]
}

# MACRO COLUMN
# The translation entries and the line banks form one column against the east edge, every macro with its pins
# north. The entries are at the foot, over the fill rows and next to the fill master that writes them. The banks
# rise to the notch edge, bank 0 on top, so that its channel holds the output registers under the line pins. Every
# channel opens west into the corridor, which leads to the street and the hub.
set column_width 784.48
set column_x [expr {$box_width - $core_margin_x - $column_width}]
set column [list [dict get $entries 0] 118.78 [dict get $entries 1] 118.78]
foreach bank [lsort -integer [dict keys $banks]] {
    lappend column [dict get $banks [expr {3 - $bank}]] 64.36
}
set y [snap_up [expr {$core_margin_y + $fill_rows_height}] $row_height]
foreach {inst height} $column {
    place_sram $inst $column_x $y MX
    set top [expr {$y + $height}]
    set y [snap_up [expr {$top + $macro_pin_channel + 2.0}] $row_height]
}
set top_channel [expr {$notch_y - $core_margin_y - $top}]
if {$top_channel < $macro_pin_channel} {
    error "the top channel under the notch is [format %.1f $top_channel] um, short of $macro_pin_channel"
}
