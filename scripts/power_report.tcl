set output $::env(POWER_OUTPUT)
foreach window $::env(POWER_WINDOWS) {
    set activity_file $output/$window/activity.tsv
    if {![file exists $activity_file] || [file size $activity_file] == 0} {
        error "window $window has no activity in $activity_file"
    }
}

# DESIGN
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_def $::env(POWER_DEF)

# The SDC sources its neighbours by paths from the project root.
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# CELL GROUPS
# A cell that drives a clock belongs to the clock network, clock gates included. Macros are matched before
# registers because the timer also lists the SRAMs among its registers.
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [$pin instance]] 1
    }
}
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

set cells [get_cells *]
set groups [open $output/groups.tsv w]
puts $groups "instance\tcell\tgroup"
foreach cell $cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[string match RM_* $master]} {
        set group macro
    } elseif {[dict exists $register_cells $name]} {
        set group register
    } else {
        set group logic
    }
    puts $groups "[string map {\\ {}} $name]\t$master\t$group"
}
close $groups

# Every signal pin on a net takes the activity of that net. An output without a net has none to take.
set signal_pins {}
set pins_without_net 0
foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] in {power ground}} continue
        if {[$pin net] eq "NULL"} {
            incr pins_without_net
            continue
        }
        lappend signal_pins $pin
    }
}
puts "power: [llength $cells] cells, [dict size $clock_cells] in the clock network, [llength $signal_pins] signal pins,\
    $pins_without_net pins without a net"

# WINDOWS
foreach window $::env(POWER_WINDOWS) {
    set folder $output/$window
    array unset activity
    set stream [open $folder/activity.tsv]
    while {[gets $stream line] >= 0} {
        if {[string index $line 0] eq "#" || [string match "net\t*" $line]} continue
        lassign [split $line \t] net toggles density duty
        set activity($net) [list $density $duty]
    }
    close $stream

    # ANNOTATION
    # Densities are in toggles per ns, the time unit of the session.
    set missing {}
    set annotated 0
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} continue
        set name [string map {\\ {}} [get_full_name $net]]
        if {![info exists activity($name)]} {
            lappend missing $name
            continue
        }
        lassign $activity($name) density duty
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        incr annotated
    }
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[info exists activity($name)]} {
            lassign $activity($name) density duty
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }

    # The timer keeps the clock's own activity on the clock network ahead of the clock gates, whatever is set
    # there. Every pin that does not take the simulated activity is listed beside that of its net.
    set origins {}
    set others [open $folder/pins_not_annotated.tsv w]
    puts $others "pin\torigin\tdensity_per_ns\tduty\tsimulated_density_per_ns\tsimulated_duty"
    foreach pin $signal_pins {
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$origin eq "user"} continue
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        set simulated {- -}
        if {[info exists activity($net)]} {
            set simulated $activity($net)
        }
        puts $others [join [list [string map {\\ {}} [get_full_name $pin]] $origin [expr {$density * 1e-9}] $duty \
            {*}$simulated] \t]
    }
    close $others

    set counts [open $folder/annotation.txt w]
    puts $counts "nets_annotated $annotated"
    puts $counts "nets_without_activity [llength $missing]"
    puts $counts "pins_without_net $pins_without_net"
    dict for {origin number} $origins {
        puts $counts "pins_$origin $number"
    }
    foreach name $missing {
        puts $counts "missing $name"
    }
    close $counts
    puts "power: $window: $annotated nets annotated, [llength $missing] without activity, pins by origin: $origins"

    # POWER
    report_power -instances $cells -format json -digits 12 > $folder/instances.json
    report_power -digits 6 > $folder/design.txt
}
