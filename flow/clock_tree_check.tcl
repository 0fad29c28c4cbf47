# CLOCK CELLS WITHOUT LOADS OR WITH TOO MANY
# Registers and macros end the clock network, and cells without outputs (antenna diodes) have nothing to drive, so
# both are left out. The Liberty fanout limit is 8.
set clock_cells [dict create]
set unloaded [dict create]
set overloaded [dict create]
set register_masters [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set master_name [$master getName]
        if {![dict exists $register_masters $master_name]} {
            set library_cell [lindex [get_lib_cells */$master_name] 0]
            if {$library_cell eq ""} { error "clock tree check: $master_name has no Liberty cell" }
            dict set register_masters $master_name [expr {[get_property $library_cell is_sequential] &&
                ![get_property $library_cell is_clock_gate]}]
        }
        if {[dict get $register_masters $master_name]} continue

        set outputs 0
        set loads 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            incr outputs
            set output_net [$output getNet]
            if {$output_net eq "NULL"} continue
            incr loads [llength [$output_net getBTerms]]
            foreach load [$output_net getITerms] {
                if {$load ne $output && [$load isInputSignal]} { incr loads }
            }
        }
        if {$outputs == 0} continue
        dict set clock_cells [$inst getName] 1
        if {$loads == 0} { dict set unloaded [$inst getName] $master_name }
        if {$loads > $clock_fanout_limit} { dict set overloaded [$inst getName] $loads }
    }
}

if {[dict size $clock_cells] == 0} { error "clock tree check: no clock cells found, is the clock defined?" }
if {[dict size $unloaded] > 0} {
    dict for {name master} $unloaded {
        puts "clock tree check: $name ($master) drives nothing"
    }
    error "clock tree check: [dict size $unloaded] of [dict size $clock_cells] clock cells drive nothing"
}
if {[dict size $overloaded] > 0} {
    dict for {name loads} $overloaded {
        puts "clock tree check: $name drives $loads loads"
    }
    error "clock tree check: [dict size $overloaded] clock cells drive more than $clock_fanout_limit loads"
}
puts "clock tree check: each of the [dict size $clock_cells] clock cells drives a load, $clock_fanout_limit at most"
