set views $::env(HANDOFF_DIR)
set work $views/work
set corner $::env(HANDOFF_CORNER)
set side $::env(READBACK_SIDE)

# BLOCK
if {$side eq "block"} {
    source scripts/corner_libraries.tcl
    read_db $work/6_final.odb
    read_spef $views/cdu_$corner.spef

    # Both sides read the constraints that the model was written from, with every port delay at zero from the
    # clock port, because the register that the port delays refer to lies inside the block.
    set source [open $work/model_$corner.sdc]
    set constraints [open $work/compare_$corner.sdc w]
    set command ""
    foreach line [split [read $source] \n] {
        append command $line \n
        if {![info complete $command]} continue
        regexp {^\s*(\S*)} $command -> name
        if {$name ni {current_design set_input_delay set_output_delay}} { puts -nonewline $constraints $command }
        set command ""
    }
    close $source
    puts $constraints "set_input_delay 0 -clock core_clk \[all_inputs -no_clocks\]"
    puts $constraints "set_output_delay 0 -clock core_clk \[all_outputs\]"
    close $constraints

    # A wrapper of one instance for the model, with the block's own port names
    set block [ord::get_db_block]
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
            dict set buses $base [list $direction $width]
        } else {
            dict set buses $name [list $direction 0]
        }
    }
    set wrapper [open $work/model_wrapper.v w]
    puts $wrapper "module cdu_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name port} $buses {
        lassign $port direction width
        puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $wrapper "  cdu block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
} else {
    # MODEL
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $views/cdu.lef
    read_liberty $views/cdu_$corner.lib
    read_verilog $work/model_wrapper.v
    link_design cdu_wrapper
}
read_sdc $work/compare_$corner.sdc

# PORT SLACKS
set out [open $::env(READBACK_FILE) w]
set clock [get_clocks core_clk]
puts $out "period [get_property $clock period]"
set source [open $work/compare_$corner.sdc]
set constraints [read $source]
close $source
foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\\S+)" $constraints -> uncertainty]} { set uncertainty 0 }
    puts $out "uncertainty $check $uncertainty"
}
foreach port [get_ports -filter "direction == output"] {
    puts $out "output [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] eq "clk"} continue
    puts $out "input [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
