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

# The scan outputs come from the RTL tied low; the tie cell goes once its port moves to the chain.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tielo* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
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
