source scripts/corner_libraries.tcl
read_db $::env(GATE_DB)
read_spef $::env(GATE_SPEF)
read_sdc $::env(GATE_SDC)

# CLOCK PINS BELOW A GATE
# The clock tree puts buffers and inverters between a gate and its flops, so the gated net is followed through
# every cell whose input A drives an output X or Y, down to the clock pins that end it.
proc gated_clock_pins {pin} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set port [get_property $load lib_pin_name]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {$port eq "A" && [llength $outputs] == 1 && [get_property $outputs lib_pin_name] in {X Y}} {
            lappend sinks {*}[gated_clock_pins $outputs]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

# CLOCK GATES
# A gate sees the clock ahead of the flops that it drives, by the delay of the tree below it. An enable moved from
# the flops' D pins to a gate loses that lead from its slack.
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*"]
if {![llength $gates]} { error "no clock gate in the design" }
if {[info exists ::env(GATE_COUNT)] && [llength $gates] != $::env(GATE_COUNT)} {
    error "[llength $gates] clock gates in the design, expected $::env(GATE_COUNT)"
}

set out [open $::env(GATE_REPORT) w]
puts $out "gate\tgate_clock_ns\tflops\tflop_clock_mean_ns\tlead_ns\tenable_slack_ns"
set empty {}
set other {}
foreach gate $gates {
    set name [get_full_name $gate]
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set slack [get_property [get_pins $name/GATE] slack_max]
    set arrivals {}
    foreach sink [gated_clock_pins [get_pins $name/GCLK]] {
        if {[get_property $sink lib_pin_name] ne "CLK"} {
            lappend other [get_full_name $sink]
            continue
        }
        lappend arrivals [get_property $sink arrival_max_rise]
    }
    if {![llength $arrivals]} {
        lappend empty $name
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$mean - $clock}]
    puts $out [format "%s\t%.3f\t%d\t%.3f\t%.3f\t%.3f" $name $clock [llength $arrivals] $mean $lead $slack]
}
close $out

# Every gate must drive flops, and only flops.
if {[llength $other]} {
    error "[llength $other] pins below clock gates are no flop clock pins: [join [lrange $other 0 9] {, }]"
}
if {[llength $empty]} {
    error "[llength $empty] clock gates drive no flop: [join $empty {, }]"
}
puts "[llength $gates] clock gates reported"
