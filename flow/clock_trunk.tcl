# ======================================================================
# clock_trunk.tcl  Spacing rule on the clock trunk nets
# ======================================================================

source [file join [file dirname [info script]] db_procs.tcl]

# The trunk is every net of the clock trees that drives only tree cells
# (buffers, inverters and clock gates), from the clock port down to the
# nets of the leaves, which keep the default rule. A later change in metal
# alone then adds no coupling to the trunk's wires.
create_ndr -name clock_trunk -spacing $::env(LFVA_TRUNK_SPACING)

set trunk {}
set leaves 0
foreach net [clock_tree_nets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_tree_cell $iterm] eq ""} {
            incr sinks
        }
    }
    if {$sinks} {
        incr leaves
    } elseif {[lsearch -exact $trunk [$net getName]] < 0} {
        lappend trunk [$net getName]
    }
}

foreach name $trunk {
    assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 990 "Clock trunk rule (spacing $::env(LFVA_TRUNK_SPACING)) on [llength $trunk] nets,\
                   $leaves leaf nets left on the default rule."
