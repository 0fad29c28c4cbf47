set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES, ABSTRACT AND LAYOUT
# The platform's technology LEF names the generated via rule of the final DEF. The abstract is read into a
# library of its own, as the chip reads it.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
}
read_lef -library $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {values} {
    lmap value $values { format %.3f [expr {double($value) / $::dbu}] }
}
proc box_line {prefix box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    return "$prefix $name [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}

set out [open $::env(READBACK_FILE) w]

# ABSTRACT AS READ
set master [$db findMaster cdu]
if {$master eq "NULL"} { error "the abstract holds no macro cdu" }
puts $out "lef size [microns [list [$master getWidth] [$master getHeight]]]"
puts $out "lef origin [microns [$master getOrigin]]"
foreach box [$master getObstructions] {
    puts $out [box_line "lef obstruction" $box]
}
foreach mterm [$master getMTerms] {
    set prefix "lef pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { puts $out [box_line $prefix $box] }
    }
}

# FINAL DEF
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] { lappend points {*}[microns $point] }
puts $out "def die $points"
foreach bterm [$block getBTerms] {
    set prefix "def pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { puts $out [box_line $prefix $box] }
    }
}
close $out
