# Each SRAM's clock pins move up the tree to the net whose clock arrives closest to the lead ahead of the
# registers that capture its read data. The read path gains the lead against the macro's long clock-to-output,
# and the hold on its address and data inputs gains the same.
set block [ord::get_db_block]

proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_max_rise
}

# Registers behind a read data pin, through any buffers and inverters that repair put in between.
proc capture_registers {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend found [$inst findITerm CLK]
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net that feeds the buffer driving this net, or NULL at the root.
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { return NULL }
    [[$driver getInst] findITerm A] getNet
}

proc load_count {net} {
    llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
}

# A leaf that clocked only the moved macro is left without loads, and so may be the buffer above it.
proc remove_unloaded_buffers {net} {
    while {[load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
        set parent [parent_net $net]
        if {$parent eq "NULL"} return
        set buffer [[net_driver $net] getInst]
        puts "sram tap: removed [$buffer getName], which drove nothing"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $parent
    }
}

# The macros are listed first, because the loop removes buffers from the block.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved 0
foreach inst $macros {
    set clock_pins {}
    set captures {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {A_CLK A_BIST_CLK}} { lappend clock_pins $iterm }
        if {[string match A_DOUT* $pin]} { lappend captures {*}[capture_registers $iterm] }
    }
    if {[llength $captures] == 0} { error "no capture registers behind [$inst getName]" }
    set capture_arrival [tcl::mathfunc::min {*}[lmap iterm $captures { clock_arrival $iterm }]]
    set lead $sram_clock_lead
    if {[string match $entry_macro_pattern [$inst getName]]} { set lead $entry_clock_lead }
    set target [expr {$capture_arrival - $lead}]

    # Walk up from the macro's own net and keep the net whose arrival is nearest the target.
    set net [[lindex $clock_pins 0] getNet]
    set best $net
    set best_error [expr {abs([clock_arrival [lindex $clock_pins 0]] - $target)}]
    while {[set net [parent_net $net]] ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set error [expr {abs([clock_arrival $driver] - $target)}]
        # A tap may not push a tree buffer past the Liberty fanout limit of 8.
        if {[load_count $net] + [llength $clock_pins] > 8} continue
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne [[lindex $clock_pins 0] getNet]} {
        set old_nets [lsort -unique [lmap iterm $clock_pins { $iterm getNet }]]
        foreach iterm $clock_pins {
            $iterm disconnect
            $iterm connect $best
        }
        foreach net $old_nets {
            remove_unloaded_buffers $net
        }
        incr moved
    }
    puts [format "sram tap: %s capture %.3f ns, target %.3f ns, tapped on %s (off by %.3f ns)" \
        [$inst getName] $capture_arrival $target [$best getName] $best_error]
}
puts "sram tap: $moved of the macros moved up the clock tree"
