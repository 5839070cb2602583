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

# An ECO names its new registers and gates with a prefix before the RTL
# name. eqcheck pairs registers by name, so this copy drops the prefix.
if {[info exists ::env(STRIP_PREFIX)] && $::env(STRIP_PREFIX) ne ""} {
    set prefix $::env(STRIP_PREFIX)
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set rest [string range $name [string length $prefix] end]
        if {[string first $prefix $name] == 0 && [string match u_* $rest]} {
            if {[$block findInst $rest] ne "NULL"} {
                error "scan_free_netlist.tcl: $rest exists already"
            }
            $inst rename $rest
        }
    }
}

# A metal-only ECO holds a new register in a spare flop, which keeps its
# place and name in the layout. This copy gives it the register's name.
if {[info exists ::env(RENAME_INSTS)] && $::env(RENAME_INSTS) ne ""} {
    foreach {old new} $::env(RENAME_INSTS) {
        set inst [$block findInst $old]
        if {$inst eq "NULL"} {
            error "scan_free_netlist.tcl: no instance $old to rename"
        }
        if {[$block findInst $new] ne "NULL"} {
            error "scan_free_netlist.tcl: $new exists already"
        }
        $inst rename $new
    }
}

write_verilog $::env(NETLIST)
