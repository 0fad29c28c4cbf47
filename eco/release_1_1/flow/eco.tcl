source flow/setup.tcl
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
read_spef -corner slow $::env(ECO_START)/5_route_slow.spef
read_spef -corner fast $::env(ECO_START)/5_route_fast.spef
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set changes [open $build/eco_changes.txt w]

# QUERIES
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# The one register of a name, which synthesis gave a suffix after a dollar sign. The database keeps the
# backslashes that escape the brackets of the name.
proc find_inst {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "$register\$" $name] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers named $register" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a net through buffers towards its driver, as far as the first cell that is no buffer.
proc source_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
}

# FILL ERROR BEAT
# The registered beat and its error, in the fill master's port register.
set port_valid [find_net u_fill_master.port_valid]
set port_error [find_net u_fill_master.port_error]

# FLAG CLEAR AND RESET
# The flush register's next value is a nor4 of the reset and three terms: the command decode, the packet's
# consumption and the idle state, which comes last (5.6 ns at the slow corner). A FLUSH that is carried out is
# that next value with command bit 29 set, because ENABLE, the only other command that flushes, has bit 29
# clear. The flag rebuilds the idle term from its inputs, so that the latest of them, the quiet signal, meets
# only nand2 gates on its way to the status bit and the flag's flop.
set config_reset [find_net u_config_unit.reset_q]
set reset_low ""
foreach iterm [$config_reset getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} { set reset_low [pin_net $inst Y] }
}
if {$reset_low eq ""} { error "eco: u_config_unit.reset_q has no inverter" }
set flush_gate [driver_of [pin_net [find_inst u_config_unit.flush] D]]
if {[[$flush_gate getMaster] getName] ne "sg13g2_nor4_1"} { error "eco: the flush register takes [[$flush_gate getMaster] getName]" }
set flush_terms {}
foreach pin {A B C D} {
    set net [pin_net $flush_gate $pin]
    set source $net
    while {[regexp {^sg13g2_(inv|buf)_\d+$} [[[driver_of $source] getMaster] getName]]} {
        set source [pin_net [driver_of $source] A]
    }
    if {$source eq $config_reset} continue
    set pin_name [$flush_gate getName]/$pin
    set arrival [tcl::mathfunc::max [get_property [get_pins $pin_name] arrival_max_rise] \
        [get_property [get_pins $pin_name] arrival_max_fall]]
    lappend flush_terms [list $net $arrival]
}
if {[llength $flush_terms] != 3} { error "eco: the flush register's nor4 has [llength $flush_terms] terms besides the reset" }
set flush_terms [lsort -real -index 1 $flush_terms]
lassign [lmap term $flush_terms { lindex $term 0 }] early_term middle_term idle_term
puts [format "eco: flush terms %s, %s and, last at %.3f ns, %s" [$early_term getName] [$middle_term getName] \
    [lindex $flush_terms end 1] [$idle_term getName]]
set command_bit [find_net {u_config_unit.word[29]}]

# The consumption term is a nand2 with eight loads, whose output comes late and slow. The flag takes its two
# inputs instead.
set consume_gate [driver_of $middle_term]
if {![string match sg13g2_nand2_* [[$consume_gate getMaster] getName]]} { error "eco: the consumption term is [[$consume_gate getMaster] getName]" }
set consume_first [pin_net $consume_gate A]
set consume_second [pin_net $consume_gate B]

# The idle term is a nand3 whose last input, the traffic quiet signal, comes from across the die. The flag takes
# its inputs rather than the term itself, so that no load is added to the idle term, whose other paths have
# little slack.
set idle_gate [driver_of $idle_term]
if {![string match sg13g2_nand3_* [[$idle_gate getMaster] getName]]} { error "eco: the idle term is [[$idle_gate getMaster] getName]" }
set idle_inputs {}
foreach pin {A B C} {
    set pin_name [$idle_gate getName]/$pin
    set arrival [tcl::mathfunc::max [get_property [get_pins $pin_name] arrival_max_rise] \
        [get_property [get_pins $pin_name] arrival_max_fall]]
    lappend idle_inputs [list [pin_net $idle_gate $pin] $arrival]
}
lassign [lmap input [lsort -real -index 1 $idle_inputs] { lindex $input 0 }] idle_first idle_second quiet_net
puts [format "eco: idle inputs %s, %s and, last at %.3f ns, %s" [$idle_first getName] [$idle_second getName] \
    [lindex [lsort -real -index 1 $idle_inputs] end 1] [$quiet_net getName]]

# STATUS BIT 18
# Release 1.0 loads bit 18 through an o21ai whose B1 input is a nand3 of the status load, the BIST_RESULT
# select and failure bit 18. The ECO gives the nand3's select and failure inputs the mux of failure bit 18 and
# the flag, by that select. The load nets keep their fanout of 8, the library's limit.
set status_flop [find_inst {u_config_unit.cfg_out_data[18]}]
set status_gate [driver_of [pin_net $status_flop D]]
if {[[$status_gate getMaster] getName] ne "sg13g2_o21ai_1"} { error "eco: bit 18 is loaded through [[$status_gate getMaster] getName]" }
set status_load [pin_net $status_gate A2]
set status_nand [driver_of [pin_net $status_gate B1]]
if {![string match sg13g2_nand3_* [[$status_nand getMaster] getName]]} { error "eco: bit 18 takes [[$status_nand getMaster] getName]" }
set failure [pin_net [find_inst {u_memory_bist.failures[18]}] Q]
set nand_pins {}
foreach pin {A B C} {
    set net [pin_net $status_nand $pin]
    if {$net eq $failure} {
        dict set nand_pins failure $pin
    } elseif {[source_net $net] eq $status_load} {
        dict set nand_pins load $pin
    } else {
        dict set nand_pins select $pin
    }
}
if {[dict size $nand_pins] != 3} { error "eco: the nand3 of bit 18 has pins $nand_pins" }
set select_net [pin_net $status_nand [dict get $nand_pins select]]

# SPARE CELLS
# A spare is free while no output pin of it drives a net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set free_flops {}
set free_gates {}
foreach inst [$block getInsts] {
    if {![is_free $inst]} continue
    if {[string match spare_flop_* [$inst getName]]} { lappend free_flops $inst }
    if {[string match spare_gate_* [$inst getName]]} { lappend free_gates $inst }
}
puts "eco: [llength $free_flops] free spare flops, [llength $free_gates] free spare gates"

# The flag's flop is the free spare flop nearest bit 18's nand3 whose loss keeps every point of the L within the
# specification's 150 um of another free spare flop. The distances are measured on a 2 um grid by a script of
# the project.
set eco_flop_reach 150.0
lassign [centre $status_nand] target_x target_y
set candidates [lsort -real -index 1 [lmap flop $free_flops {
    lassign [centre $flop] x y
    list $flop [expr {hypot($x - $target_x, $y - $target_y)}]
}]]

set notch_left [expr {$box_width - $notch_width}]
set notch_bottom [expr {$box_height - $notch_height}]
set file [open $build/eco_outline.txt w]
puts $file "0 0 $box_width 0 $box_width $notch_bottom $notch_left $notch_bottom $notch_left $box_height 0 $box_height"
close $file
set file [open $build/eco_free_flops.txt w]
foreach flop $free_flops {
    lassign [centre $flop] x y
    puts $file "[$flop getName] [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
close $file
set file [open $build/eco_candidates.txt w]
foreach candidate $candidates {
    puts $file [[lindex $candidate 0] getName]
}
close $file
set reach_lines [split [exec python3 scripts/spare_reach.py --outline $build/eco_outline.txt \
    --flops $build/eco_free_flops.txt --candidates $build/eco_candidates.txt] \n]
set reach_before [lindex $reach_lines 0 1]
set flag_flop ""
set needed 0
foreach line [lrange $reach_lines 1 end] {
    lassign $line name reach_after
    if {$reach_after <= $eco_flop_reach} {
        set flag_flop [$block findInst $name]
        break
    }
    incr needed
}
if {$flag_flop eq ""} { error "eco: no spare flop can be spared" }
set free_flops [lsearch -all -inline -not -exact $free_flops $flag_flop]
puts "eco: the $needed spare flops nearer the status nand3 are each needed for the reach"
puts [format "eco: flag flop %s, %.1f um from the status nand3; spare flop reach %.1f -> %.1f um" \
    [$flag_flop getName] [expr {[lindex [lsearch -inline -index 0 $candidates $flag_flop] 1] / $units}] \
    $reach_before $reach_after]

# The nearest free spare gate of a master to a point, taken out of the free list. A spare that an earlier try
# could not reach for the fixed wiring above its pins is passed over.
set avoided {}
if {[file exists $build/eco_avoid.txt]} {
    set file [open $build/eco_avoid.txt]
    set avoided [split [string trim [read $file]] \n]
    close $file
    puts "eco: [llength $avoided] spare gates passed over: [join $avoided {, }]"
}
# PIN ACCESS
# A spare's output pin was never wired, and other nets' wires can lie right over a pin. The wiring of release
# 1.0 stays as it is, so a spare is taken only if each of its pins has a spot for a Metal1 to Metal2 via, its cut
# on the pin, whose Metal1 enclosure and Metal2 landing keep the minimum spacing from every other net's wires on
# those layers.
# Wire shapes are kept in 10 um buckets around the free spare gates.
set tech [[ord::get_db] getTech]
foreach box [[$tech findVia Via1_XY] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "Via1"} {
        set cut_half [list [expr {([$box xMax] - [$box xMin]) / 2}] [expr {([$box yMax] - [$box yMin]) / 2}]]
    }
    if {$layer in {Metal1 Metal2}} {
        dict set via_half $layer [list [expr {([$box xMax] - [$box xMin]) / 2}] [expr {([$box yMax] - [$box yMin]) / 2}]]
        dict set via_space $layer [[$tech findLayer $layer] getSpacing]
    }
}
set bucket [expr {10 * $units}]
set wanted {}
foreach inst $free_gates {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket - 1}]} {$bx <= [$box xMax] / $bucket + 1} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket - 1}]} {$by <= [$box yMax] / $bucket + 1} {incr by} {
            dict set wanted $bx,$by 1
        }
    }
}
set access_shapes {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_tie_* [$net getName]]} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in {Metal1 Metal2}} {
                    lappend boxes [list $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                        [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal1 Metal2}} continue
            lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
                for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                    if {[dict exists $wanted $bx,$by]} {
                        dict lappend access_shapes $bx,$by [list $layer $x1 $y1 $x2 $y2 [$net getName]]
                    }
                }
            }
        }
    }
}

proc pin_open {iterm} {
    set pin [$iterm getBBox]
    set net [$iterm getNet]
    set own [expr {$net eq "NULL" ? "" : [$net getName]}]
    lassign $::cut_half cut_x cut_y
    set step [expr {$::units / 50}]
    set near {}
    for {set bx [expr {[$pin xMin] / $::bucket - 1}]} {$bx <= [$pin xMax] / $::bucket + 1} {incr bx} {
        for {set by [expr {[$pin yMin] / $::bucket - 1}]} {$by <= [$pin yMax] / $::bucket + 1} {incr by} {
            if {[dict exists $::access_shapes $bx,$by]} { lappend near {*}[dict get $::access_shapes $bx,$by] }
        }
    }
    for {set x [expr {[$pin xMin] + $cut_x}]} {$x <= [$pin xMax] - $cut_x} {incr x $step} {
        for {set y [expr {[$pin yMin] + $cut_y}]} {$y <= [$pin yMax] - $cut_y} {incr y $step} {
            set free 1
            foreach box $near {
                lassign $box layer x1 y1 x2 y2 name
                if {$name eq $own} continue
                lassign [dict get $::via_half $layer] half_x half_y
                set space [dict get $::via_space $layer]
                if {$x1 < $x + $half_x + $space && $x2 > $x - $half_x - $space &&
                    $y1 < $y + $half_y + $space && $y2 > $y - $half_y - $space} {
                    set free 0
                    break
                }
            }
            if {$free} { return 1 }
        }
    }
    return 0
}

proc pins_open {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![pin_open $iterm]} { return 0 }
    }
    return 1
}

set passed_over 0
proc take_gate {master x y} {
    set best ""
    set best_distance inf
    foreach inst $::free_gates {
        if {[[$inst getMaster] getName] ne $master || [$inst getName] in $::avoided} continue
        lassign [centre $inst] gx gy
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $master" }
    set ::free_gates [lsearch -all -inline -not -exact $::free_gates $best]
    if {![pins_open $best]} {
        incr ::passed_over
        puts "eco: [$best getName] passed over, a pin has no room for a via"
        return [take_gate $master $x $y]
    }
    return $best
}

# EDITS
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A spare's inputs leave their tie cells before any is connected. A spare flop's reset stays tied inactive.
proc free_ties {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $pin eq "RESET_B"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_tie_* [$net getName]]} {
            touch $net
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    puts $::changes [format "connect %-28s %-6s %s" [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# Spare gates and their tie nets are dont_touch, so that repair leaves them alone. A used spare keeps it once
# it is wired.
set used {}
proc use {inst} {
    lappend ::used $inst
    $inst setDoNotTouch 0
    free_ties $inst
    lassign [centre $inst] x y
    puts $::changes [format "use     %-28s %-16s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

global_route -start_incremental

# Beat: and2 beside the port register.
lassign [centre [driver_of $port_valid]] valid_x valid_y
lassign [centre [driver_of $port_error]] error_x error_y
set beat_gate [take_gate sg13g2_and2_1 [expr {($valid_x + $error_x) / 2}] [expr {($valid_y + $error_y) / 2}]]
use $beat_gate
set beat_net [new_net u_fill_master.error_beat]
connect $beat_gate A $port_valid
connect $beat_gate B $port_error
connect $beat_gate X $beat_net

# Each gate is the nearest free spare of its master with open pins. The status mux stands by bit 18's nand3,
# and the three nand2 on the idle term's path, from the quiet signal to the flag's next value, and the buffer
# to the flag's far flop stand by the mux. The gate that takes command bit 29 stands by the flush register's
# nor4, and the rest by the first of those nand2.
lassign [centre $status_nand] nand_x nand_y
set status_mux [take_gate sg13g2_mux2_1 $nand_x $nand_y]
lassign [centre $status_mux] mux_x mux_y
set next_gate [take_gate sg13g2_nand2_1 $mux_x $mux_y]
set held_gate [take_gate sg13g2_nand2_1 $mux_x $mux_y]
set flop_buffer [take_gate sg13g2_buf_2 $mux_x $mux_y]
set hold_gate [take_gate sg13g2_nand2_1 $mux_x $mux_y]
lassign [centre $hold_gate] logic_x logic_y
set clear_gate [take_gate sg13g2_nor2_1 $logic_x $logic_y]
set packet_gate [take_gate sg13g2_nand2_1 $logic_x $logic_y]
set consume_copy [take_gate sg13g2_and2_1 $logic_x $logic_y]
lassign [centre $flush_gate] flush_x flush_y
set word_gate [take_gate sg13g2_and2_1 $flush_x $flush_y]
set ready_gate [take_gate sg13g2_and2_1 $logic_x $logic_y]
set live_gate [take_gate sg13g2_and2_1 $logic_x $logic_y]
lassign [centre $next_gate] next_x next_y
set arrive_gate [take_gate sg13g2_nand2_1 $next_x $next_y]

# Repeaters on the beat's way from the fill master to the flag logic, one every eco_repeater_pitch um.
set eco_repeater_pitch 450.0
lassign [centre $beat_gate] beat_x beat_y
lassign [centre $arrive_gate] arrive_x arrive_y
set length [expr {(abs($arrive_x - $beat_x) + abs($arrive_y - $beat_y)) / double($units)}]
set repeater_count [expr {int(ceil($length / $eco_repeater_pitch)) - 1}]
puts [format "eco: beat route %.0f um, %d repeaters" $length $repeater_count]
set far_beat $beat_net
for {set index 1} {$index <= $repeater_count} {incr index} {
    set share [expr {double($index) / ($repeater_count + 1)}]
    set repeater [take_gate sg13g2_buf_2 [expr {$beat_x + $share * ($arrive_x - $beat_x)}] \
        [expr {$beat_y + $share * ($arrive_y - $beat_y)}]]
    use $repeater
    set next_net [new_net u_fill_master.error_beat_$index]
    connect $repeater A $far_beat
    connect $repeater X $next_net
    set far_beat $next_net
}

foreach inst [list $consume_copy $packet_gate $ready_gate $word_gate $clear_gate $hold_gate $live_gate $held_gate $arrive_gate \
        $next_gate $flop_buffer $status_mux $flag_flop] {
    use $inst
}
set consume_net [new_net u_config_unit.fill_error_consume]
set packet_net [new_net u_config_unit.fill_error_packet_n]
set ready_net [new_net u_config_unit.fill_error_ready]
set word_net [new_net u_config_unit.fill_error_word]
set clear_net [new_net u_config_unit.fill_error_clear]
set hold_net [new_net u_config_unit.fill_error_hold]
set seen_net [new_net u_config_unit.fill_error_seen]
set live_net [new_net u_config_unit.fill_error_live]
set held_net [new_net u_config_unit.fill_error_held_n]
set arrive_net [new_net u_config_unit.fill_error_beat_n]
set next_net [new_net u_config_unit.fill_error_next]
set flop_net [new_net u_config_unit.fill_error_d]
set status_net [new_net u_config_unit.status_bit_18]

# consume: the consumption term's complement. ready: the idle term's inputs but the quiet signal. word: ready
# with command bit 29. clear = !decode && consume && word, which with quiet means that a FLUSH is carried out.
# next = !reset && (beat || seen && hold), hold = !(clear && quiet).
connect $consume_copy A $consume_first
connect $consume_copy B $consume_second
connect $consume_copy X $consume_net
connect $ready_gate A $idle_first
connect $ready_gate B $idle_second
connect $ready_gate X $ready_net
connect $word_gate A $ready_net
connect $word_gate B $command_bit
connect $word_gate X $word_net
connect $packet_gate A $consume_net
connect $packet_gate B $word_net
connect $packet_gate Y $packet_net
connect $clear_gate A $early_term
connect $clear_gate B $packet_net
connect $clear_gate Y $clear_net
connect $hold_gate A $clear_net
connect $hold_gate B $quiet_net
connect $hold_gate Y $hold_net
connect $live_gate A $seen_net
connect $live_gate B $reset_low
connect $live_gate X $live_net
connect $held_gate A $hold_net
connect $held_gate B $live_net
connect $held_gate Y $held_net
connect $arrive_gate A $far_beat
connect $arrive_gate B $reset_low
connect $arrive_gate Y $arrive_net
connect $next_gate A $arrive_net
connect $next_gate B $held_net
connect $next_gate Y $next_net
connect $flop_buffer A $next_net
connect $flop_buffer X $flop_net
connect $flag_flop D $flop_net
connect $flag_flop Q $seen_net

connect $status_mux A0 $next_net
connect $status_mux A1 $failure
connect $status_mux S $select_net
connect $status_mux X $status_net
connect $status_nand [dict get $nand_pins select] $status_net
connect $status_nand [dict get $nand_pins failure] $status_net

# SCAN
lassign [centre $flag_flop] flag_x flag_y
# The flag's flop joins a shortest chain in front of the chain flop nearest to it, and takes scan_en from the
# nearest leaf of its tree that has room under the fanout limit.
proc follow_chain {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port ""] }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} continue
            if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                lappend frontier [[[$iterm getInst] findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    error "eco: a scan chain is lost at [$net getName]"
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        lassign [follow_chain $net] kind flop
        if {$kind eq "port"} break
        lappend flops $flop
        set net [pin_net $flop Q]
    }
    lappend chains $flops
}
set lengths [lmap flops $chains { llength $flops }]
set shortest [tcl::mathfunc::min {*}$lengths]
set best_distance inf
for {set chain 0} {$chain < 8} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} continue
    foreach flop [lindex $chains $chain] {
        lassign [centre $flop] x y
        set distance [expr {hypot($x - $flag_x, $y - $flag_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set scan_chain $chain
            set scan_next $flop
        }
    }
}
set scan_net [pin_net $scan_next SCD]
connect $flag_flop SCD $scan_net
connect $scan_next SCD $seen_net
puts [format "eco: flag flop joins chain %d (%d flops) before %s, %.1f um away" $scan_chain $shortest \
    [$scan_next getName] [expr {$best_distance / $units}]]

set scan_leaf ""
set best_distance inf
set max_fanout 8
foreach net [$block getNets] {
    set enables 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getName] eq "SCE"} { incr enables }
    }
    if {$enables == 0 || $enables != $loads || $loads >= $max_fanout} continue
    if {[catch {driver_of $net} driver]} continue
    if {[string match spare_* [$driver getName]]} continue
    lassign [centre $driver] x y
    set distance [expr {hypot($x - $flag_x, $y - $flag_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set scan_leaf $net
    }
}
if {$scan_leaf eq ""} { error "eco: no scan_en leaf with room" }
connect $flag_flop SCE $scan_leaf

foreach inst $used {
    if {[string match spare_gate_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ROUTE
# Only the nets whose pins changed lose their wires. The router moves other nets' wires to make way, so the
# design is first written as edited, then every other routed net is held as special wiring of the same shapes,
# which the router never moves, and the changed nets are routed around them. The splice that follows puts their
# new wires into the edited design.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $used {
    if {[string match spare_gate_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
close $changes
set list [open $build/used_spares.txt w]
foreach inst $used {
    puts $list [$inst getName]
}
close $list
set nets [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $nets $name
}
close $nets
set file [open $build/eco_start.txt w]
puts $file "instances $cells_before"
close $file
write_def $build/eco_edit.def

set held 0
set held_nets {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco: $held routed nets held as special wiring"

# The router may cure an antenna with a cell, which a metal-only change cannot take. A hook gives the options
# that keep its cures to metal.
set eco_route_options {}
run_hook eco/route
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $signal_top_layer {*}$eco_route_options
set report [open $build/eco_drc.rpt]
set drc_violations [regexp -all {violation type:} [read $report]]
close $report
set unrouted 0
foreach net [dict values $touched] {
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: [dict size $touched] nets routed, $unrouted unrouted, $drc_violations router violations"

# A violation at the pin of a used spare gate, against wiring that is held, marks that spare for the next try.
if {$drc_violations} {
    set report [open $build/eco_drc.rpt]
    set blocked {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]] {
        foreach inst $used {
            set box [$inst getBBox]
            if {[$box xMin] <= $x2 * $units + $units && [$box xMax] >= $x1 * $units - $units &&
                [$box yMin] <= $y2 * $units + $units && [$box yMax] >= $y1 * $units - $units &&
                [string match spare_gate_* [$inst getName]]} {
                dict set blocked [$inst getName] 1
            }
        }
    }
    close $report
    if {[dict size $blocked]} {
        set file [open $build/eco_avoid.txt a]
        puts $file [join [dict keys $blocked] \n]
        close $file
        error "eco: spare gates with blocked pins: [join [dict keys $blocked] {, }]"
    }
}
if {$unrouted || $drc_violations} { error "eco: the changed nets did not route cleanly" }

# Only the changed nets are read from this DEF, and the held wiring has patches that DEF's special wiring cannot
# state, so it is dropped first.
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $build/eco_routed.def
