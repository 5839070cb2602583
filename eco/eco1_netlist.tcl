# ======================================================================
# eco1_netlist.tcl  ECO 1's logic on release 1.1's synthesized netlist
# ======================================================================

# The patch joins the synthesized netlist where it joins the layout, but
# straight to the nets, since that netlist has no scan, buffers or clock
# tree. The result is the netlist of the ECO's logic, for equivalence.
read_db $::env(ECO_SYNTH_ODB)
source $::env(ECO_MAP)

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set prefix     eco1_
set scan_twins 0
set report     [open $::env(ECO_REPORT_DIR)/eco1_netlist.rpt w]

source [file join [file dirname [info script]] eco1_cells.tcl]

proc clock_net {name} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    set gate [$::block findInst $name]
    if {$gate eq "NULL"} {
        utl::error FLW 996 "No clock or gate $name."
    }
    return [[$gate findITerm GCLK] getNet]
}

set joined 0
dict for {port pins} $mapped {
    lassign [dict get $eco_map $port] kind name
    switch $kind {
        clock { set net [clock_net $name] }
        q     { set net [[[register $name] findITerm Q] getNet] }
        port  { set net [[$block findBTerm $name] getNet] }
        reset { set net [[[register $name] findITerm RESET_B] getNet] }
        d {
            if {[string match next_* $port]} {
                continue
            }
            set net [dict get $old_next $name]
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 997 "No net behind port $port ($kind $name)."
    }
    foreach pair $pins {
        lassign $pair inst pin
        [$inst findITerm $pin] connect $net
        incr joined
    }
}
say "netlist: $joined patch pins joined to the synthesized netlist"
close $report

write_verilog $::env(ECO_NETLIST)
