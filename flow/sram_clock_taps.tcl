# Each SRAM takes its clock a set lead ahead of the registers that capture its read data, so that the read path
# gains the lead against the macro's long clock-to-output. The macro's clock pins hang from the latest tree net
# that is early enough, through a chain of cells that makes up the rest. A chain of delay D takes about 0.1 D
# from the lead through the derates and adds as much to the macro's input paths, so it is kept short by taking
# the latest net, which leaves the chain less than the step to the next net down.
source flow/sram_leads.tcl
set block [ord::get_db_block]
set slow_corner slow

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
}

proc driver_arrival {net} {
    set driver [net_driver $net]
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

# DELAY CHAINS
# A chain starts with a buffer beside the tap net's driver, so that the tree sees one more input there and not
# the wire to the macro. The delay cells and a last buffer for a sharp edge at the clock pins stand beside the
# macro.
set chain_delays {
    {sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_buf_2}
    {sg13g2_buf_8 sg13g2_buf_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_buf_1 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_buf_1 sg13g2_buf_2}
    {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_buf_2}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    {sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_buf_8}
    {sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_buf_4}
}

# Just outside the macro edge that holds its clock pin.
proc chain_location {inst pin} {
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set gap [expr {12 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
        [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set x [expr {[$box xMin] - $gap}] }
        1 { set x [expr {[$box xMax] + $gap}] }
        2 { set y [expr {[$box yMin] - $gap}] }
        3 { set y [expr {[$box yMax] + $gap}] }
    }
    return [list $x $y]
}

proc remove_chain {index} {
    foreach inst [dict get $::chains $index cells] { odb::dbInst_destroy $inst }
    foreach net [dict get $::chains $index nets] { odb::dbNet_destroy $net }
    dict set ::chains $index cells {}
    dict set ::chains $index nets {}
}

# Hangs the macro's clock pins from the tap net through the given cells.
proc build_chain {index tap cells} {
    remove_chain $index
    set inst [dict get $::chains $index macro]
    set pins [dict get $::chains $index pins]
    lassign [chain_location $inst [lindex $pins 0]] x y
    lassign [[[net_driver $tap] getInst] getLocation] tap_x tap_y
    set net $tap
    set made_cells {}
    set made_nets {}
    set step 0
    foreach master_name $cells {
        set master [[ord::get_db] findMaster $master_name]
        set cell [odb::dbInst_create $::block $master sram_clock_delay_${index}_$step]
        if {$step == 0} {
            $cell setLocation $tap_x $tap_y
        } else {
            $cell setLocation $x $y
        }
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $::block sram_clock_net_${index}_$step]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        lappend made_cells $cell
        lappend made_nets $net
        incr step
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    dict set ::chains $index cells $made_cells
    dict set ::chains $index nets $made_nets
    dict set ::chains $index tap $tap
    dict set ::chains $index cell_names $cells
}

# TAP NETS
# The macros were taken off the clock net before the tree was built. Each starts from the lowest net of the
# ungated tree above one of its capture registers, through the shortest chain, and moves up net by net until its
# measured lead reaches the target. The leads are measured, because the tap also moves the common path with the
# captures.
proc ungated_nets {register} {
    set nets {}
    set net [[[ord::get_db_block] findInst $register] findITerm CLK]
    set net [$net getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match sg13g2_buf* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[$cell findITerm GCLK] ne "NULL"} {
            set nets {}
            set net [[$cell findITerm CLK] getNet]
        } else {
            error "clock net [$net getName] is driven by [$cell getName]"
        }
    }
    return $nets
}

# The first net of the list above the given one (or from its start) that a chain does not push past the
# Liberty fanout limit of 8.
proc first_tap {taps above} {
    if {$above ne "NULL"} { set taps [lrange $taps [expr {[lsearch -exact $taps $above] + 1}] end] }
    foreach net $taps {
        if {[load_count $net] + 1 <= 8} { return $net }
    }
    return NULL
}

set chains [dict create]
set index 0
foreach inst [sram_macros] {
    set pins [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK} ? $iterm : [continue]}
    }]
    set taps [ungated_nets [lindex [sram_capture_registers $inst] 0]]
    set first [first_tap $taps NULL]
    if {$first eq "NULL"} { error "no tree net with room for [$inst getName]" }
    dict set chains $index [dict create macro $inst pins $pins taps $taps target [sram_lead_target $inst] \
        cells {} nets {} cell_names {} tap $first done 0]
    build_chain $index $first [lindex $chain_delays 0]
    incr index
}

estimate_parasitics -placement
while {1} {
    set open 0
    dict for {index chain} $chains {
        if {[dict get $chain done]} continue
        set lead [sram_lead [dict get $chain macro] $slow_corner]
        if {$lead >= [dict get $chain target]} {
            dict set chains $index done 1
            dict set chains $index leads [dict create 0 $lead]
            continue
        }
        set net [first_tap [dict get $chain taps] [dict get $chain tap]]
        if {$net eq "NULL"} { error "no tree net early enough for [[dict get $chain macro] getName]" }
        build_chain $index $net [lindex $chain_delays 0]
        incr open
    }
    if {$open == 0} break
    estimate_parasitics -placement
}

# CHAINS
# Each macro's chain is found by bisection between the shortest chain, which leads by at least the target, and
# the longest.
set chain_count [llength $chain_delays]
dict for {index chain} $chains {
    dict set chains $index low 0
    dict set chains $index high $chain_count
}
while {1} {
    set open 0
    dict for {index chain} $chains {
        set low [dict get $chain low]
        set high [dict get $chain high]
        if {$high - $low <= 1} continue
        set middle [expr {$high == $chain_count ? $chain_count - 1 : ($low + $high) / 2}]
        dict set chains $index trying $middle
        build_chain $index [dict get $chain tap] [lindex $chain_delays $middle]
        incr open
    }
    if {$open == 0} break
    estimate_parasitics -placement
    dict for {index chain} $chains {
        if {![dict exists $chain trying]} continue
        set middle [dict get $chain trying]
        dict unset chains $index trying
        set lead [sram_lead [dict get $chain macro] $slow_corner]
        dict set chains $index leads $middle $lead
        if {$lead >= [dict get $chain target]} {
            dict set chains $index low $middle
        } else {
            dict set chains $index high $middle
        }
    }
}

# The list is only nearly in order of delay, so the neighbours of the best chain so far are measured too, and
# the best of all is kept.
proc best_chain {chain} {
    set best ""
    dict for {choice lead} [dict get $chain leads] {
        set error [expr {abs($lead - [dict get $chain target])}]
        if {$best eq "" || $error < $best_error} {
            set best $choice
            set best_error $error
        }
    }
    return $best
}

foreach step {-1 1 -1 1} {
    set open 0
    dict for {index chain} $chains {
        set choice [expr {[best_chain $chain] + $step}]
        if {$choice < 0 || $choice >= $chain_count || [dict exists $chain leads $choice]} continue
        dict set chains $index trying $choice
        build_chain $index [dict get $chain tap] [lindex $chain_delays $choice]
        incr open
    }
    if {$open == 0} continue
    estimate_parasitics -placement
    dict for {index chain} $chains {
        if {![dict exists $chain trying]} continue
        dict set chains $index leads [dict get $chain trying] [sram_lead [dict get $chain macro] $slow_corner]
        dict unset chains $index trying
    }
}
dict for {index chain} $chains {
    build_chain $index [dict get $chain tap] [lindex $chain_delays [best_chain $chain]]
}

estimate_parasitics -placement
dict for {index chain} $chains {
    set inst [dict get $chain macro]
    puts [format "sram clock: %s on %s through %d cells (%s), lead %.3f ns, target %.3f ns" [$inst getName] \
        [[dict get $chain tap] getName] [llength [dict get $chain cells]] [join [dict get $chain cell_names] ","] \
        [sram_lead $inst $slow_corner] [dict get $chain target]]
}
