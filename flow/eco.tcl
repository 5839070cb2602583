# ======================================================================
# eco.tcl  Timing repair on the routed block, rerouting what changed
# ======================================================================

# The routed database is timed on extracted wires and repaired to the
# flow's margins, and only the nets whose pins changed are routed again.
# A block that meets the margins leaves this stage unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    read_spef $spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# Pins and places of every signal net, to find the nets an edit touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

extract

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup is repaired here to the specification's target plus a margin for
# sign-off's slow parasitics, which the earlier stages' estimates cannot
# see; only the few paths below it change.
set ::env(SETUP_SLACK_MARGIN) $::env(LFVA_ECO_SETUP_MARGIN)
set before [net_pins]
global_route -start_incremental
repair_timing_helper
detailed_placement
set after [net_pins]

# The wires of a touched net go, so that the router builds it again.
set touched 0
dict for {name places} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
global_route -end_incremental
utl::info FLW 970 "Repair touched $touched nets."

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {$touched} {
    detailed_route -output_drc $report -verbose 1
}

# Sign-off's antenna check read ratios up to 19% above this tool's (217.6
# against 183.6 on Metal4 of an SRAM address net, limit 200), so every net
# above 80% of its limit is repaired, and the router then builds the
# bridges and connects the diodes.
repair_antennas -ratio_margin $::env(LFVA_ANTENNA_MARGIN)
detailed_route -output_drc $report -verbose 1
incr touched
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {$touched} {
    if {![design_is_routed]} {
        utl::error FLW 971 "The block has unrouted nets after the ECO."
    }
    extract
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
