set views $::env(HANDOFF_DIR)

source scripts/corner_libraries.tcl
read_db $views/work/6_final.odb
read_spef $views/cdu_$corner.spef
read_sdc $views/work/model_$corner.sdc

# The figures are taken as the timing model sees the clock, with no driving cell on clk and a sharp edge at the
# pin, and without the 5% OCV of the constraints, which the chip applies on its own side.
unset_timing_derate

# GATED REGISTERS
# A register is gated when its clock comes from a clock gate's output through clock buffers alone.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
    set gate_output [$inst findITerm GCLK]
    if {$gate_output eq "NULL"} continue
    set nets [list [$gate_output getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                dict set gated [string map {\\ ""} [$sink getName]] 1
            }
        }
    }
}

# REGISTERS AND SRAMS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set groups [dict create ungated {} gated {} srams {}]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $macros $cell] >= 0} {
        set group srams
    } elseif {[dict exists $gated [get_full_name $cell]]} {
        set group gated
    } else {
        set group ungated
    }
    dict lappend groups $group $arrival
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
