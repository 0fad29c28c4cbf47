read_db $::env(CUT_DB)

# Leave the gate's output unconnected, so that it drives no flop.
set gate [[ord::get_db_block] findInst $::env(CUT_GATE)]
if {$gate eq "NULL"} { error "no instance $::env(CUT_GATE) in $::env(CUT_DB)" }
[$gate findITerm GCLK] disconnect

write_db $::env(CUT_OUTPUT)
