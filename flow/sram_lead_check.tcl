# SRAM CLOCK LEAD CHECK
# Every macro's lead must lie within sram_lead_limit of its target at the slow corner.
source flow/sram_leads.tcl
set lead_rows [sram_lead_table slow]
write_sram_lead_table $lead_rows $build/${lead_stage}_sram_leads.txt
set off_target {}
foreach row $lead_rows {
    if {abs([lindex $row 3]) > $sram_lead_limit} { lappend off_target [lindex $row 0] }
}
puts "sram lead check: [llength $lead_rows] macros, [llength $off_target] more than $sram_lead_limit ns off"
if {[llength $lead_rows] != 22} { error "sram lead check: [llength $lead_rows] macros found, 22 expected" }
if {[llength $off_target] > 0} {
    error "sram lead check: off target by more than $sram_lead_limit ns: [join $off_target {, }]"
}
