# Eight chains of equal length, stitched by location once the cells have places. The flops are ordered along a
# path that snakes east and west through horizontal bands, and the path is cut into eight equal runs, so that
# each chain stays in its own part of the block.
set block [ord::get_db_block]
set chain_count 8
set band_height 100.0

set flops {}
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {$scan_enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * 1000))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flops" }

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $net
    }
    return $net
}

# The scan outputs come from the RTL tied low, through the output buffers of synthesis. Once a port moves to its
# chain, the net left behind loses its driver, and so on up through buffers to the tie cell.
proc remove_dangling {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm } else { incr loads }
        }
        if {$loads > 0 || [llength $drivers] != 1} return
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]]} return
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Each scan output gets a buffer and a net of its own, named after the port. The last flop of a chain also drives
# functional logic. A port joined straight to that net left the old port net behind under the port's name, and
# sign-off read the tie-off and the last flop as two drivers of one net.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dangling $old
    }
    set port_net [odb::dbNet_create $block $name]
    if {$port_net eq "NULL"} { error "net $name still exists after the tie-off was removed" }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [regsub -all {\W} $name _]buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core_left [expr {int($::core_margin_x * [$block getDbUnitsPerMicron])}]
    $buffer setLocation [expr {max([$pin xMin], $core_left)}] [$pin yMin]
    $buffer setPlacementStatus PLACED
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
        set inst [lindex $entry 2]
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $previous
        set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "scan: chain $chain has $length flops"
    incr start $length
}
