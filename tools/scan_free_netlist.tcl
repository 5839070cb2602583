# ======================================================================
# scan_free_netlist.tcl  Placed netlist without scan outputs
# ======================================================================

# The equivalence check compares functional mode, in which scan_out has
# no counterpart in the RTL, so those ports leave this copy.
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(NETLIST)
