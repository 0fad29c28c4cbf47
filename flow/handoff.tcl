set work $::env(FLOW_DIR)
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# LAYOUT VIEWS
# The abstract written here keeps its pins and antenna data. Its obstructions still cover the notch, which the
# database marks as blocked for the router, so scripts/handoff_lef.py redraws them over the L alone.
if {$step eq "layout"} {
    source flow/setup.tcl
    read_db $work/6_final.odb
    write_abstract_lef -bloat_occupied_layers $work/cdu_abstract.lef
    set block [ord::get_db_block]
    set outline [open $work/outline.txt w]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        puts $outline [lmap value $point { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    }
    close $outline

    # The plain netlist leaves out the fill and decap cells, which have only supply pins. The netlist with supply
    # pins keeps every cell of the layout, for LVS at the chip.
    write_verilog -remove_cells [concat $fill_cells $decap_cell] $views/cdu.v
    write_verilog -include_pwr_gnd $views/cdu_power.v
}

# PARASITICS
# Run in OpenROAD on the final DEF, with the rules file of the flow and the cut resistances of the technology LEF,
# which is how sign-off extracts. The platform's technology LEF names the via rule of the DEF.
if {$step eq "parasitics"} {
    set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_lef $pdk/sg13g2_sram/lef/$master.lef
    }
    read_def $work/6_final.def
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $work/cdu_nominal.spef

    # Sign-off times every corner on this nominal extraction with all capacitance scaled, so each corner's file is
    # the nominal one with its scale in the capacitance unit of the header.
    foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
        set source [open $work/cdu_nominal.spef]
        set target [open $views/cdu_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} break
            if {[string match {\*NAME_MAP*} $line]} { error "no *C_UNIT line in the SPEF header" }
            puts $target $line
        }
        if {[lindex $line 2] ne "PF" || [lindex $line 1] != 1} { error "unexpected SPEF line: $line" }
        puts $target "*C_UNIT $scale PF"
        fcopy $source $target
        close $source
        close $target
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the scan data pins (SCD) to its scan_out port, through the
# buffers that repair added on the way. A chain that inverts is refused, because the file has no field for it.
if {$step eq "scan"} {
    read_db $work/6_final.odb
    set block [ord::get_db_block]

    proc follow {net} {
        set frontier [list [list $net 0]]
        set seen {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier head]
            lassign $head net inversions
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
                    return [list flop $inst $inversions]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] $inversions] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] ne "A"} continue
                if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                    lappend frontier [list [[$inst findITerm X] getNet] $inversions]
                } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                    lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
                }
            }
        }
        return [list lost [$net getName] 0]
    }

    set chains {}
    set chained {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set inversions 0
        while 1 {
            lassign [follow $net] kind found count
            incr inversions $count
            if {$kind eq "lost"} { error "scan chain $chain ends at net $found after [llength $flops] flops" }
            if {$kind eq "port"} break
            if {[dict exists $chained [$found getName]]} { error "scan chain $chain meets [$found getName] again" }
            dict set chained [$found getName] $chain
            lappend flops [$found getName]
            set net [[$found findITerm Q] getNet]
        }
        if {$found ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $found" }
        if {$inversions % 2} { error "scan chain $chain inverts" }
        lappend chains $flops
    }

    set lengths [lmap flops $chains { llength $flops }]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "scan chains are not balanced: $lengths"
    }

    # DEF SCANCHAINS section, with a header that makes it a DEF file of its own. Each chain is a partition of its
    # own, so that a reordering tool keeps every flop in its chain. OpenROAD's DEF reader also stops on a chain
    # without a partition.
    set out [open $views/cdu_scan.def w]
    puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN cdu ;"
    puts $out "UNITS DISTANCE MICRONS [$block getDefUnits] ;\n"
    puts $out "SCANCHAINS [llength $chains] ;"
    set chain 0
    foreach flops $chains {
        puts $out "  - chain$chain"
        puts $out "    + PARTITION chain$chain"
        puts $out "    + COMMONSCANPINS ( IN SCD ) ( OUT Q )"
        puts $out "    + START PIN scan_in\[$chain\]"
        puts $out "    + ORDERED"
        foreach flop $flops { puts $out "      $flop" }
        puts $out "    + STOP PIN scan_out\[$chain\] ;"
        incr chain
    }
    puts $out "END SCANCHAINS\n\nEND DESIGN"
    close $out
    puts "scan chains: $lengths flops"
}

# CONSTRAINTS BY MODE
# The mode's own SDC is read against the routed clock tree and the extracted wires, so that every port delay
# refers to the register that sign-off takes as the clock's mean arrival. The written file needs no project file.
if {$step eq "constraints"} {
    source flow/setup.tcl
    read_db $work/6_final.odb
    read_spef -corner slow $views/cdu_slow_1p08V_125C.spef
    read_spef -corner fast $views/cdu_fast_1p32V_m40C.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $::env(HANDOFF_SDC)

    # The driving cell is written with the name of the slow library, which no other corner loads, so the name is
    # taken out and the cell is found in whatever library is read.
    set file [open $::env(HANDOFF_SDC)]
    set constraints [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
    set file [open $::env(HANDOFF_SDC) w]
    puts -nonewline $file $constraints
    close $file
}

# TIMING MODELS
# One corner a session, because with several corners loaded the fast model would take the slow clock-to-output. The
# driving cell of the inputs is left out, since the model would count it into every arc from the clock port.
if {$step eq "model"} {
    set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set corner $::env(HANDOFF_CORNER)
    # The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
    set sram_corner [string map {m40C m55C} $corner]
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    read_db $work/6_final.odb
    read_spef $views/cdu_$corner.spef

    set source [open $::env(FLOW_SDC)]
    set constraints [open $work/model_$corner.sdc w]
    set command ""
    foreach line [split [read $source] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {![string match set_driving_cell* [string trim $command]]} { puts -nonewline $constraints $command }
        set command ""
    }
    close $source
    close $constraints
    read_sdc $work/model_$corner.sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name cdu_$corner $views/cdu_$corner.lib
}
