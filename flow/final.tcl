source flow/setup.tcl
read_db $build/5_route.odb
check_placement

# DECAP SHARE
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $decap_cell} {
        set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set share [expr {$decap_area / $row_area}]
puts [format "decap: %.2f%% of the row area in the final layout" [expr {100 * $share}]]
if {$share < $decap_fraction} {
    error [format "decap covers %.2f%% of the row area, short of %.0f%%" [expr {100 * $share}] [expr {100 * $decap_fraction}]]
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
