# Decap cells fill the gaps of every row up to the share of row area that the settings ask for, spread evenly
# along each row so that no region is left without them. The routed repair later takes out some decap to make
# room for its buffers and larger cells (0.2 points of the row area in the first routed run, up to 0.94 once it
# spends area on period), so a margin is inserted on top.
set block [ord::get_db_block]
set decap [[ord::get_db] findMaster $decap_cell]
set decap_width [$decap getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Occupied stretches of each row, keyed by the row's y.
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$decap getHeight]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

set row_area 0
set placed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [$box xMin]
    set row_end [$box xMax]
    set y [$box yMin]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]

    set gaps {}
    set edge $row_x
    set stretches [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach stretch $stretches {
        lassign $stretch x1 x2
        if {$x2 <= $row_x || $x1 >= $row_end} continue
        if {$x1 > $edge} { lappend gaps [list $edge $x1] }
        set edge [expr {max($edge, $x2)}]
    }
    if {$edge < $row_end} { lappend gaps [list $edge $row_end] }

    set quota [expr {int(ceil(($decap_fraction + $decap_margin) * [$box getDX] / $decap_width))}]
    set step [expr {double([$box getDX]) / $quota}]
    set index 0
    for {set count 0} {$count < $quota} {incr count} {
        set target [expr {$row_x + int($count * $step)}]
        while {$index < [llength $gaps]} {
            lassign [lindex $gaps $index] start end
            set x [expr {max($start, $target)}]
            set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $decap_width <= $end} break
            incr index
        }
        if {$index >= [llength $gaps]} break
        set inst [odb::dbInst_create $block $decap decap_[incr placed]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lset gaps $index [list [expr {$x + $decap_width}] $end]
    }
}
global_connect

set share [expr {$placed * double($decap_width) * [$decap getHeight] / $row_area}]
puts [format "decap: %d cells of %s, %.2f%% of the row area" $placed $decap_cell [expr {100 * $share}]]
if {$share < $decap_fraction} {
    error [format "decap covers %.2f%% of the row area, short of %.0f%%" [expr {100 * $share}] [expr {100 * $decap_fraction}]]
}
