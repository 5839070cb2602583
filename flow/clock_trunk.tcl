# ======================================================================
# clock_trunk.tcl  Spacing rule on the clock trunk nets
# ======================================================================

# The trunk is every net of the clock trees that drives only tree cells
# (buffers, inverters and clock gates), from the clock port down to the
# nets of the leaves, which keep the default rule. A later change in metal
# alone then adds no coupling to the trunk's wires.
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing $::env(LFVA_TRUNK_SPACING)

proc tree_cell {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                  || [string match $::env(LFVA_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]}]
}

set trunk {}
set leaves 0
foreach clock [all_clocks] {
    foreach source [get_full_name [get_property $clock sources]] {
        set frontier [list [[$block findBTerm $source] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                set sinks 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || ![tree_cell $inst]} {
                        incr sinks
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
                if {$sinks} {
                    incr leaves
                } elseif {[lsearch -exact $trunk [$net getName]] < 0} {
                    lappend trunk [$net getName]
                }
            }
            set frontier $next
        }
    }
}

foreach name $trunk {
    assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 990 "Clock trunk rule (spacing $::env(LFVA_TRUNK_SPACING)) on [llength $trunk] nets,\
                   $leaves leaf nets left on the default rule."
