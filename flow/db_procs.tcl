# ======================================================================
# db_procs.tcl  Database helpers shared by the flow scripts
# ======================================================================

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 950 "Cell $name is not in the libraries."
}

# The output pin of an instance, or the driver of a net
proc output_of {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Input pins and ports on a net
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The kind of tree cell behind an input pin on a clock net: buffer,
# inverter, or gate for the clock pin of a clock gate. Any other load is
# a sink of the tree, which gives an empty string.
proc clock_tree_cell {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell eq ""} {
        return ""
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[$iterm getMTerm] eq [$master findMTerm CLK]
        && [string match $::env(LFVA_CLOCK_GATE_CELLS) [$master getName]]} {
        return gate
    }
    return ""
}

# Every net of each clock's trees, level by level from its source ports
# through the tree cells. A net is listed once for each source that
# reaches it.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_full_name [get_property $clock sources]] {
            set frontier [list [[$block findBTerm $source] getNet]]
            while {[llength $frontier]} {
                lappend nets {*}$frontier
                set next {}
                foreach net $frontier {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal] || [clock_tree_cell $iterm] eq ""} {
                            continue
                        }
                        set output [output_of [$iterm getInst]]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
                set frontier $next
            }
        }
    }
    return $nets
}
