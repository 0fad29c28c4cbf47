# Writes the routed wires of the critical nets as lines of layer and box in um: every net whose driver has less
# setup slack than the limit, and every clock net. Fill can only delay a net, so data paths gain hold from it,
# and hold can suffer only through a later capture clock.
proc write_critical_wires {file setup_slack} {
    set block [ord::get_db_block]
    set nets {}
    set drivers [concat [get_pins -quiet -filter "direction == output" */*] \
        [get_ports -quiet -filter "direction == input"]]
    foreach driver $drivers {
        set setup [get_property $driver slack_max]
        if {![string is double -strict $setup] || $setup >= $setup_slack} continue
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets [$net getName] 1
            incr clocks
        }
    }
    if {$clocks == 0} { error "no clock nets found for the critical wires" }

    set units [$block getDbUnitsPerMicron]
    set out [open $file w]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set boxes 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            puts $out [format "%s %.3f %.3f %.3f %.3f %s" $layer [expr {double([$shape xMin]) / $units}] \
                [expr {double([$shape yMin]) / $units}] [expr {double([$shape xMax]) / $units}] \
                [expr {double([$shape yMax]) / $units}] $name]
            incr boxes
        }
    }
    close $out
    puts "critical wires: [dict size $nets] nets ($clocks clock nets), $boxes boxes"
}
