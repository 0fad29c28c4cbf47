set views $::env(HANDOFF_DIR)

source scripts/corner_libraries.tcl
read_db $views/work/6_final.odb
read_spef $views/cdu_$corner.spef
read_sdc $views/work/model_$corner.sdc

# The figures are taken as the timing model sees the clock, with no driving cell on clk and a sharp edge at the
# pin, and without the 5% OCV of the constraints, which the chip applies on its own side.
unset_timing_derate

# REGISTERS AND SRAMS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set groups [dict create registers {} srams {}]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set cell [get_cells -of_objects $pin]
    dict lappend groups [expr {[lsearch -exact $macros $cell] >= 0 ? "srams" : "registers"}] $arrival
}

set out [open $::env(CLOCK_REPORT) w]
dict for {group arrivals} $groups {
    if {![llength $arrivals]} { error "no clocked $group" }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "%-16s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $group [llength $arrivals] $low $mean $high \
        [expr {$high - $low}]]
}
close $out
