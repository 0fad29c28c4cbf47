# SRAM CLOCK LEAD
# The lead is taken as the setup check sees it: the capture registers' early clock, with the credit for the
# common path, less the macro's late clock. The worst capture register of each macro sets it.

# Registers behind a read data pin, through any buffers and inverters that repair put in between.
proc sram_capture_registers {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set master [$load_inst getMaster]
            if {[$master isSequential]} {
                dict set found [$load_inst getName] 1
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    if {[dict size $found] == 0} { error "no capture registers behind [$inst getName]" }
    return [dict keys $found]
}

proc sram_lead_target {inst} {
    if {[string match $::entry_macro_pattern [$inst getName]]} { return $::entry_clock_lead }
    return $::sram_clock_lead
}

proc sram_macros {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# Returns {lead read_slack}, in ns, at one corner.
proc sram_lead {inst corner} {
    set clock [get_pins [$inst getName]/A_CLK]
    set late [get_property $clock arrival_max_rise]
    set captures [get_cells [sram_capture_registers $inst]]
    set ends [find_timing_paths -from $clock -to $captures -path_delay max -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no timed read path from [$inst getName]" }
    set lead {}
    foreach path_end $ends {
        set capture [expr {1e9 * ([$path_end target_clk_delay] + [$path_end check_crpr])}]
        lappend lead [expr {$capture - $late}]
    }
    return [tcl::mathfunc::min {*}$lead]
}

proc worst_slack_of {paths} {
    if {[llength $paths] == 0} { return "" }
    return [expr {1e9 * [[lindex $paths 0] slack]}]
}

# One line a macro: target, lead, its error, read setup slack, input setup and hold slack.
proc sram_lead_table {corner} {
    set rows {}
    foreach inst [sram_macros] {
        set name [$inst getName]
        set target [sram_lead_target $inst]
        set lead [sram_lead $inst $corner]
        set clock [get_pins $name/A_CLK]
        set read [worst_slack_of [find_timing_paths -from $clock -path_delay max -corner $corner]]
        set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM* A_BIST_ADDR* A_BIST_DIN*
            A_BIST_BM* A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN} { string cat $name / $pin }]]
        set input_setup [worst_slack_of [find_timing_paths -to $inputs -path_delay max -corner $corner]]
        set input_hold [worst_slack_of [find_timing_paths -to $inputs -path_delay min -corner $corner]]
        lappend rows [list [string map {\\ ""} $name] $target $lead [expr {$lead - $target}] $read $input_setup \
            $input_hold]
    }
    return $rows
}

proc write_sram_lead_table {rows file} {
    set out [open $file w]
    puts $out [format "%-46s %7s %7s %7s %7s %7s %7s" macro target lead error read in_setup in_hold]
    foreach row $rows {
        lassign $row name target lead error read input_setup input_hold
        puts $out [format "%-46s %7.3f %7.3f %+7.3f %7.3f %7.3f %7.3f" $name $target $lead $error $read \
            $input_setup $input_hold]
    }
    close $out
}
