set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set spare_flop [$db findMaster [lsearch -inline -glob $spare_cells sg13g2_sdf*]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A group of cells at the row point nearest to x y, in database units, as x y row cells. The group starts on a
# site and is moved west where it would pass the end of the row, so x y is where its flop will stand.
proc spare_site {x y cells} {
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set distance [expr {hypot($row_x - $x, [$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_row $row
            set best_x $row_x
        }
    }
    set width 0
    foreach master_name $cells {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set box [$best_row getBBox]
    set start [expr {max([$box xMin], min($best_x, [$box xMax] - $width))}]
    set start [expr {[$box xMin] + ($start - [$box xMin]) / $::site_width * $::site_width}]
    return [list $start [$box yMin] $best_row $cells]
}

# Distance from a sample to the centre of a site's flop.
proc flop_distance {site x y} {
    set centre_x [expr {[lindex $site 0] + [$::spare_flop getWidth] / 2}]
    set centre_y [expr {[lindex $site 1] + [$::spare_flop getHeight] / 2}]
    return [expr {hypot($centre_x - $x, $centre_y - $y)}]
}

# Each tie cell drives at most spare_tie_fanout inputs, the library's fanout limit.
proc tie_pin {iterm level group} {
    upvar #0 spare_ties ties
    set block [ord::get_db_block]
    set key $group/$level
    if {![dict exists $ties $key] || [dict get $ties $key count] >= $::spare_tie_fanout} {
        set index [expr {[dict exists $ties $key] ? [dict get $ties $key index] + 1 : 0}]
        set master [expr {$level ? $::tie_high : $::tie_low}]
        set name spare_tie_${group}_${level}_$index
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
        lassign [dict get $::spare_anchor $group] x y orient
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        dict set ties $key [dict create net $net count 0 index $index]
    }
    $iterm connect [dict get $ties $key net]
    dict set ties $key count [expr {[dict get $ties $key count] + 1}]
}

# GRID SITES
# A full group stands at each point of a square grid over the L. A point on a macro or its halo moves to the
# nearest point of a row.
set pitch [expr {int($spare_pitch * $units)}]
set notch_left [expr {int(($box_width - $notch_width) * $units)}]
set notch_bottom [expr {int(($box_height - $notch_height) * $units)}]
set sites {}
for {set y [expr {$pitch / 2}]} {$y < $box_height * $units} {incr y $pitch} {
    for {set x [expr {$pitch / 2}]} {$x < $box_width * $units} {incr x $pitch} {
        if {$x >= $notch_left && $y >= $notch_bottom} continue
        lappend sites [spare_site $x $y $spare_cells]
    }
}

# REACH
# A site that moved off a macro can leave an edge out of reach. The southwest corner has no rows under the lowest
# dictionary strip, and the top row under the translation stack lies 136 um from the north edge. Samples of the L
# on a 20 um grid keep their distance to the nearest spare flop, and a lone flop is added at the row point nearest
# the farthest sample until every sample lies within spare_reach. A sample that no row point brings within reach
# keeps the flop nearest to it and is reported.
set step [expr {int(20 * $units)}]
set reach [expr {$spare_reach * $units}]
set sample_xs {}
for {set x 0} {$x < $box_width * $units} {incr x $step} { lappend sample_xs $x }
lappend sample_xs [expr {int($box_width * $units)}]
set sample_ys {}
for {set y 0} {$y < $box_height * $units} {incr y $step} { lappend sample_ys $y }
lappend sample_ys [expr {int($box_height * $units)}]
set samples {}
foreach y $sample_ys {
    foreach x $sample_xs {
        if {$x > $notch_left && $y > $notch_bottom} continue
        set nearest inf
        foreach site $sites {
            set nearest [expr {min($nearest, [flop_distance $site $x $y])}]
        }
        lappend samples [list $x $y $nearest]
    }
}
while 1 {
    lassign [lindex [lsort -real -decreasing -index 2 $samples] 0] worst_x worst_y distance
    if {$distance <= $reach} break
    set site [spare_site $worst_x $worst_y [list [$spare_flop getName]]]
    lappend sites $site
    set updated {}
    foreach sample $samples {
        lassign $sample x y nearest
        set nearest [expr {min($nearest, [flop_distance $site $x $y])}]
        if {$x == $worst_x && $y == $worst_y && $nearest > $reach} {
            puts [format "spares: no row point brings (%.1f, %.1f) within reach, the nearest flop is %.1f um away" \
                [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$nearest / $units}]]
            set nearest -1
        }
        lappend updated [list $x $y $nearest]
    }
    set samples $updated
}

# SPARE GROUPS
# Flops are FIRM on their sites, so that legalization in later stages cannot move them out of reach. A flop that
# would overlap another is left to the legalizer.
set spare_ties {}
set firm_flops {}
set spare_anchor {}
set gates {}
set flops 0
set group 0
foreach site $sites {
    lassign $site x row_y row cells
    dict set spare_anchor $group [list $x $row_y [$row getOrient]]

    set member 0
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        set is_flop [$master isSequential]
        set name [expr {$is_flop ? "spare_flop" : "spare_gate"}]_${group}_$member
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        set status PLACED
        if {$is_flop} {
            set status FIRM
            foreach {other_x other_y} $firm_flops {
                if {$other_y == $row_y && abs($other_x - $x) < [$master getWidth]} { set status PLACED }
            }
            if {$status eq "FIRM"} { lappend firm_flops $x $row_y }
        }
        $inst setPlacementStatus $status
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                CLK { $iterm connect $clock_net }
                RESET_B { tie_pin $iterm 1 $group }
                default { tie_pin $iterm 0 $group }
            }
        }
        if {$is_flop} { incr flops } else { lappend gates $name }
        incr member
    }
    incr group
}
global_connect

# Spare gates and their ties are dont_touch, so that repair leaves them as placed. Spare flops stay free, because
# the clock tree builder must buffer their clock pins and stops on a dont_touch sink.
set_dont_touch [get_cells [concat $gates spare_tie_*]]
set_dont_touch [get_nets spare_tie_*]
set tie_count 0
dict for {key tie} $spare_ties {
    incr tie_count [expr {[dict get $tie index] + 1}]
}
puts "spares: [llength $gates] gates and $flops flops in $group groups, $tie_count tie cells"
