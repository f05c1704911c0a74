# ============================================================================
# eqcheck_netlist.tcl
# Placed netlist without scan outputs, for eqcheck
# ============================================================================
# DATABASE and NETLIST name the placed database and the netlist to write.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The reference has no scan outputs, so their ports go here too; the chain
# ends then drive open nets.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(NETLIST)
