source flow/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_settings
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

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master_of $inst]]} { error "eco: $what is [master_of $inst] [$inst getName]" }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a net through buffers towards its driver, as far as the first cell that is no buffer.
proc source_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {![regexp {^sg13g2_buf_\d+$} [master_of $driver]]} { return $net }
        set net [pin_net $driver A]
    }
}

# The input pins of a cell, with the net on each
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $pins
}

# KEPT FILL BEAT
# The last line's valid flag loads from an a21oi of the set term, its own complement and the reset. The flush
# joins the reset at the a21oi's B1 through a nor2 and an inverter, so that no new cell switches with the set
# term. The flush register sits in the configuration unit, so the flush comes from the end of a chain of
# repeaters.
set valid_flop [find_inst u_fill_master.last_valid]
set valid_next [pin_net $valid_flop D]
set valid_gate [driver_of $valid_next]
expect_master $valid_gate sg13g2_a21oi_* "the last line's valid flag's next value"
set reset_term [pin_net $valid_gate B1]
set reset_source $reset_term
set inversions 0
while {[regexp {^sg13g2_(buf|inv)_\d+$} [master_of [driver_of $reset_source]] - kind]} {
    if {$kind eq "inv"} { incr inversions }
    set reset_source [pin_net [driver_of $reset_source] A]
}
if {$reset_source ne [pin_net [find_inst u_fill_master.reset_q] Q] || $inversions % 2} {
    error "eco: the last line's valid flag's B1 is not the fill master's reset"
}
set flush_flop [find_inst u_config_unit.flush]
set flush_net [pin_net $flush_flop Q]

# CLOSING DISABLE
# The ready reaches the configuration unit through buffers, and feeds two cells there: the and3 of the closing
# term, with the command decode, and the nor2 that is high while the ready and the status register are both low.
# Synthesis used that the two are never high together, so the nor2 stands in for the answer's ready term in
# several places. Both now take the answer itself, which is the nor2 while DISABLE waits. The and3 takes its
# complement, so that it is still never high with the answer, and is the decode alone whenever the answer counts.
set ready_flop [find_inst u_fetch_queue.fetch_req_ready]
set ready_nets [list [pin_net $ready_flop Q]]
set closing_gate ""
set ready_gate ""
set frontier $ready_nets
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [master_of $inst]]} {
            set next [pin_net $inst X]
            lappend ready_nets $next
            lappend frontier $next
        } elseif {[string match u_config_unit.* [$inst getName]]} {
            if {[string match sg13g2_and3_* [master_of $inst]] && $closing_gate eq ""} {
                set closing_gate $inst
                set closing_pin [[$iterm getMTerm] getName]
            } elseif {[string match sg13g2_nor2_* [master_of $inst]] && $ready_gate eq ""} {
                set ready_gate $inst
            } else {
                error "eco: the ready feeds [master_of $inst] [$inst getName] in the configuration unit"
            }
        }
    }
}
if {$closing_gate eq "" || $ready_gate eq ""} { error "eco: the ready feeds no and3 and nor2 in the configuration unit" }
set ready_low [pin_net $ready_gate Y]
set ready_loads {}
foreach iterm [$ready_low getITerms] {
    if {![$iterm isOutputSignal]} { lappend ready_loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
}
set waiting [pin_net [find_inst u_config_unit.disable_wait] Q]
puts "eco: closing term [$closing_gate getName], ready on $closing_pin; ready term [$ready_gate getName],\
    [llength $ready_loads] loads"

# MEMORY TEST STATUS
# running loads from a nor2 of the reset and the nor3 that is low while a test runs or starts. The BIST enables
# share one a21oi next value, high while a test runs. The end of the drain is the and2 input of finished's
# next value that is not the reset's complement.
set running_flop [find_inst u_memory_bist.running]
set running_net [pin_net $running_flop Q]
set running_next [pin_net $running_flop D]
expect_master [driver_of $running_next] sg13g2_nor2_* "running's next value"
set enable_flops [lmap name {dict entry line} { find_inst u_memory_bist.${name}_bist_enable }]
set enable_next [pin_net [lindex $enable_flops 0] D]
foreach flop $enable_flops {
    if {[pin_net $flop D] ne $enable_next} { error "eco: the BIST enables load from different nets" }
}
expect_master [driver_of $enable_next] sg13g2_a21oi_* "the BIST enables' next value"
set finished_gate [driver_of [pin_net [find_inst u_memory_bist.finished] D]]
expect_master $finished_gate sg13g2_a21o_* "finished's next value"
set reset_low [pin_net $finished_gate A2]
set finish_gate [driver_of [pin_net $finished_gate B1]]
expect_master $finish_gate sg13g2_and2_* "finished's load term"
set drain_end ""
dict for {pin net} [input_pins $finish_gate] {
    if {$net ne $reset_low} { set drain_end $net }
}
if {$drain_end eq ""} { error "eco: finished's load term has no input besides the reset" }
set start_net [pin_net [find_inst u_config_unit.bist_start] Q]

# The test clock's enable is a nand2 of that nor3 and a nor3 of the reset, running and the dictionary clear.
# running leaves it, and its pin takes the net of another input.
set test_gate [$block findInst u_memory_bist.u_test_gate.u_cell]
if {$test_gate eq "NULL"} { error "eco: no test clock gate" }
set gate_enable [pin_net $test_gate GATE]
set enable_gate [driver_of $gate_enable]
expect_master $enable_gate sg13g2_nand2_* "the test clock's enable"
set idle_gate ""
dict for {pin net} [input_pins $enable_gate] {
    set inst [driver_of $net]
    if {[string match sg13g2_nor3_* [master_of $inst]] && $running_net in [dict values [input_pins $inst]]} {
        set idle_gate $inst
    }
}
if {$idle_gate eq ""} { error "eco: running reaches the test clock's enable through no nor3" }
set idle_other ""
dict for {pin net} [input_pins $idle_gate] {
    if {$net eq $running_net} {
        set idle_pin $pin
    } elseif {$idle_other eq ""} {
        set idle_other $net
    }
}
puts "eco: test clock enable [$enable_gate getName], running on [$idle_gate getName]/$idle_pin"

# SPARE CELLS
# A spare is free while no output pin of it drives a net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set free_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_gate_* [$inst getName]] && [is_free $inst]} { lappend free_gates $inst }
}
puts "eco: [llength $free_gates] free spare gates"

# A spare that an earlier try could not reach for the fixed wiring above its pins is passed over.
set avoided {}
if {[file exists $build/eco_avoid.txt]} {
    set file [open $build/eco_avoid.txt]
    set avoided [split [string trim [read $file]] \n]
    close $file
    puts "eco: [llength $avoided] spare gates passed over: [join $avoided {, }]"
}

# PIN ACCESS
# A spare's output pin was never wired, and other nets' wires can lie right over a pin. The wiring of the routed
# database stays as it is, so a spare is taken only if each of its pins has a spot for a Metal1 to Metal2 via,
# its cut on the pin, whose Metal1 enclosure and Metal2 landing keep the minimum spacing from every other net's
# wires on those layers. Wire shapes are kept in 10 um buckets around the free spare gates.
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

# The nearest free spare gate of a master to a point, taken out of the free list
proc take_gate {master x y} {
    set best ""
    set best_distance inf
    foreach inst $::free_gates {
        if {[master_of $inst] ne $master || [$inst getName] in $::avoided} continue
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

# A spare's inputs leave their tie cells before any is connected.
proc free_ties {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} continue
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
    puts $::changes [format "connect %-40s %-6s %s" [$inst getName] $pin [$net getName]]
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
    puts $::changes [format "use     %-40s %-16s (%.2f, %.2f)" [$inst getName] [master_of $inst] \
        [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

global_route -start_incremental

# Flush to the fill master: buffers every eco_repeater_pitch um from the flush register, and the nor2 and
# inverter beside the valid flag's a21oi.
set eco_repeater_pitch 450.0
lassign [centre $valid_gate] valid_x valid_y
set clear_gate [take_gate sg13g2_nor2_1 $valid_x $valid_y]
lassign [centre $clear_gate] clear_x clear_y
set clear_inverter [take_gate sg13g2_inv_1 $clear_x $clear_y]
lassign [centre $flush_flop] flush_x flush_y
set length [expr {(abs($clear_x - $flush_x) + abs($clear_y - $flush_y)) / double($units)}]
set repeater_count [expr {int(ceil($length / $eco_repeater_pitch)) - 1}]
puts [format "eco: flush route %.0f um, %d repeaters" $length $repeater_count]
set far_flush $flush_net
for {set index 1} {$index <= $repeater_count} {incr index} {
    set share [expr {double($index) / ($repeater_count + 1)}]
    set repeater [take_gate sg13g2_buf_2 [expr {$flush_x + $share * ($clear_x - $flush_x)}] \
        [expr {$flush_y + $share * ($clear_y - $flush_y)}]]
    use $repeater
    set next_net [new_net u_fill_master.flush_$index]
    connect $repeater A $far_flush
    connect $repeater X $next_net
    set far_flush $next_net
}
use $clear_gate
use $clear_inverter
set clear_low [new_net u_fill_master.last_clear_n]
set clear [new_net u_fill_master.last_clear]
connect $clear_gate A $reset_term
connect $clear_gate B $far_flush
connect $clear_gate Y $clear_low
connect $clear_inverter A $clear_low
connect $clear_inverter Y $clear
connect $valid_gate B1 $clear

# Closing DISABLE: answer = waiting and the ready term, beside the and3.
lassign [centre $closing_gate] closing_x closing_y
set answer_gate [take_gate sg13g2_nand2_1 $closing_x $closing_y]
lassign [centre $answer_gate] answer_x answer_y
set answer_inverter [take_gate sg13g2_inv_1 $answer_x $answer_y]
use $answer_gate
use $answer_inverter
set answer_low [new_net u_config_unit.disable_answer_n]
set answer [new_net u_config_unit.disable_answer]
connect $answer_gate A $waiting
connect $answer_gate B $ready_low
connect $answer_gate Y $answer_low
connect $answer_inverter A $answer_low
connect $answer_inverter Y $answer
connect $closing_gate $closing_pin $answer_low
foreach load $ready_loads {
    connect {*}$load $answer
}

# Memory test: test_continues = enables' next value without the drain's end, and running's next value is the
# start's choice between that and the old next value, which is the reset's complement while start is high.
lassign [centre [lindex $enable_flops 1]] bist_x bist_y
set continue_gate [take_gate sg13g2_and2_1 $bist_x $bist_y]
lassign [centre $continue_gate] continue_x continue_y
set drain_inverter [take_gate sg13g2_inv_1 $continue_x $continue_y]
lassign [centre $running_flop] running_x running_y
set running_mux [take_gate sg13g2_mux2_1 $running_x $running_y]
foreach inst [list $drain_inverter $continue_gate $running_mux] {
    use $inst
}
set drain_low [new_net u_memory_bist.drain_end_n]
set continues [new_net u_memory_bist.test_continues]
set running_load [new_net u_memory_bist.running_next]
connect $drain_inverter A $drain_end
connect $drain_inverter Y $drain_low
connect $continue_gate A $enable_next
connect $continue_gate B $drain_low
connect $continue_gate X $continues
foreach flop $enable_flops {
    connect $flop D $continues
}
connect $running_mux A0 $continues
connect $running_mux A1 $running_next
connect $running_mux S $start_net
connect $running_mux X $running_load
connect $running_flop D $running_load
connect $idle_gate $idle_pin $idle_other

foreach inst $used {
    $inst setDoNotTouch 1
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

# The new wires run up to 1.8 mm beside the held clock spines, and at the least spacing their coupling adds
# about 9 uW of clock power in the branch-miss window. The changed nets keep three times the layers' spacing.
create_ndr -name eco_spacing -spacing *3
foreach name [dict keys $touched] {
    if {![string match spare_tie_* $name]} { assign_ndr -ndr eco_spacing -net $name }
}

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
                [$box yMin] <= $y2 * $units + $units && [$box yMax] >= $y1 * $units - $units} {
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
