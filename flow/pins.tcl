# Pins are placed by query in the order of the neighbouring units. Vertical edges take Metal3 and horizontal edges
# Metal4, each pin on a routing track and just inside the L.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_x [expr {$box_width - $notch_width}]
set notch_y [expr {$box_height - $notch_height}]
set pin_depth 1.0
set pin_width 0.2

# The router takes the notch as an obstruction, and a pin that touches the notch edge counts as a short against
# it (277 of them in the first routed trial). Pins on the notch edges stand back from it by the Metal3 and Metal4
# spacing.
set notch_inset 0.24

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

proc track_near {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $first}]
    expr {($first + round(($value * 1000 - $first) / double($step)) * $step) / 1000.0}
}

# edge is west, east (pins across x) or south, north (pins across y), at the line given; position runs along it.
proc make_pin {name edge line position {inset 0.0}} {
    upvar #0 pin_depth depth pin_width width
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {$edge in {west east}} {
        set layer Metal3
        set center [track_near $layer y $position]
        set x0 [expr {$edge eq "west" ? $line + $inset : $line - $depth - $inset}]
        set box [list $x0 [expr {$center - $width / 2}] [expr {$x0 + $depth}] [expr {$center + $width / 2}]]
    } else {
        set layer Metal4
        set center [track_near $layer x $position]
        set y0 [expr {$edge eq "south" ? $line + $inset : $line - $depth - $inset}]
        set box [list [expr {$center - $width / 2}] $y0 [expr {$center + $width / 2}] [expr {$y0 + $depth}]]
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [lmap value $box { expr {round($value * 1000)} }] x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}

# Places names from start in steps of pitch along the edge.
proc pin_row {names edge line start pitch {inset 0.0}} {
    set position $start
    foreach name $names {
        make_pin $name $edge $line $position $inset
        set position [expr {$position + $pitch}]
    }
}

# FETCH
# Request pins run down the notch's west edge to the inner corner, response valid and error take the corner, and
# the line's bits 0 to 255 run east along the notch's south edge.
set request [concat fetch_req_valid fetch_req_ready [lreverse [port_bits {fetch_req_addr*}]]]
set request_pitch 4.2
set request_start [expr {$notch_y + 6.0 + $request_pitch * ([llength $request] - 1)}]
pin_row $request east $notch_x $request_start -$request_pitch $notch_inset
pin_row {fetch_rsp_valid fetch_rsp_error} north $notch_y [expr {$notch_x + 6.0}] 4.8 $notch_inset

# The line bits stand over the top channel of the line buffer, where their output registers sit between bank 0
# and the pins. Spread over the whole notch edge, the bits west of the banks pulled their registers into the
# corridor, and the trial overflowed where those 256 wires ran back along the channel.
set line [port_bits {fetch_rsp_data*}]
set line_start [expr {$bank_x + 6.0}]
set line_pitch [expr {floor(($box_width - 10.0 - $line_start) / [llength $line] / 0.48) * 0.48}]
pin_row $line north $notch_y $line_start $line_pitch $notch_inset

# FILL
# The pins run under the line buffer, read data first at the west end, nearest the line aligner, then the read
# address channel. The fill rows under the banks keep macros more than 100 um behind them.
set fill [concat [port_bits {fill_rdata*}] [port_bits {fill_rresp*}] fill_rlast fill_rvalid fill_rready \
    fill_arvalid fill_arready [port_bits {fill_araddr*}] [port_bits {fill_arlen*}]]
set fill_start [expr {$bank_x + 6.0}]
set fill_pitch [expr {floor(($box_width - 10.0 - $fill_start) / [llength $fill] / 0.48) * 0.48}]
pin_row $fill south 0.0 $fill_start $fill_pitch

# CONTROL
# Configuration, clock, reset and scan pins sit on the west edge at the waist, the only stretch of that edge with
# no macro behind it.
set control [concat [port_bits {scan_out*}] [port_bits {scan_in*}] scan_en rst_n clk \
    cfg_out_valid cfg_out_ready [port_bits {cfg_out_data*}] cfg_in_valid cfg_in_ready [port_bits {cfg_in_data*}]]
set control_pitch [expr {floor(($waist_top - $waist_bottom - 60.0) / [llength $control] / 0.42) * 0.42}]
pin_row $control west 0.0 [expr {$waist_bottom + 30.0}] $control_pitch

# Every signal port must have a pin now.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}
