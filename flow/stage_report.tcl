# ======================================================================
# stage_report.tcl  Timing, area and clocks after a layout stage
# ======================================================================

# STAGE_ODB and STAGE_SDC name the stage's database and constraints,
# STAGE_PARASITICS how wires are timed (placement, global_routing or
# extraction) and REPORT_DIR where the reports go.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_PARASITICS) ne "placement"} {
    source [file join [file dirname [info script]] via_rc.tcl]
}

set folder $::env(REPORT_DIR)
file mkdir $folder

set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/lfva.spef
    read_spef $folder/lfva.spef
} else {
    estimate_parasitics -$parasitics
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *fill* [$master getName]]} {
        incr fillers
    } else {
        incr cells
    }
}
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Worst slack of one corner, the least over the path groups
proc worst {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 4
    }
    set worst ""
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set summary [open $folder/summary.rpt w]
puts $summary [format "%-16s %s" parasitics $parasitics]
puts $summary [format "%-16s %d" cells $cells]
puts $summary [format "%-16s %d" fillers $fillers]
puts $summary [format "%-16s %.0f" core_area_um2 $core_area]
foreach corner $::env(CORNERS) {
    puts $summary [format "%-16s %s" "setup_wns_$corner" [worst $corner max]]
    puts $summary [format "%-16s %s" "hold_wns_$corner"  [worst $corner min]]
}
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_tns  { report_tns -min -digits 3 }
puts $summary [format "%-16s %.3f" setup_wns [sta::worst_slack -max]]
puts $summary [format "%-16s %s" setup_tns [lindex $setup_tns end]]
puts $summary [format "%-16s %.3f" hold_wns [sta::worst_slack -min]]
puts $summary [format "%-16s %s" hold_tns [lindex $hold_tns end]]
close $summary

# ----------------------------------------------------------------------
# Paths and clocks
# ----------------------------------------------------------------------

report_design_area > $folder/area.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3                          > $folder/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3                          > $folder/hold_ends.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $folder/setup_path.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 > $folder/hold_path.rpt
report_clock_skew -digits 3                        > $folder/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

puts [read [open $folder/summary.rpt]]
