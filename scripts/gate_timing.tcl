source scripts/corner_libraries.tcl
read_db $::env(GATE_DB)
read_spef $::env(GATE_SPEF)
read_sdc $::env(GATE_SDC)

# EXISTING CLOCK GATES
# A gate sees the clock ahead of the flops that it drives, by the delay of the tree below it. An enable moved from
# the flops' D pins to a gate loses that lead from its slack.
set out [open $::env(GATE_REPORT) w]
puts $out "gate\tgate_clock_ns\tflops\tflop_clock_mean_ns\tlead_ns\tenable_slack_ns"
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*"]
if {![llength $gates]} { error "no clock gate in the design" }
foreach gate $gates {
    set name [get_full_name $gate]
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set slack [get_property [get_pins $name/GATE] slack_max]
    set bank [string map {.u_clock_gate.u_cell {}} $name]
    set arrivals {}
    foreach pin [get_pins -quiet "$bank.*/CLK"] {
        if {[get_full_name [get_cells -of_objects $pin]] eq $name} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { error "no flop found under $name" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$mean - $clock}]
    puts $out [format "%s\t%.3f\t%d\t%.3f\t%.3f\t%.3f" $name $clock [llength $arrivals] $mean $lead $slack]
}
close $out
