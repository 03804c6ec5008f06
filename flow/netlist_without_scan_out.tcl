read_db $::env(NETLIST_DB)

# FUNCTIONAL PORTS
# The chain outputs leave this copy of the netlist, because the RTL ties them low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)
