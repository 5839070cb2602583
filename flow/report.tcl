# ======================================================================
# report.tcl  Setup timing by lane stage after placement
# ======================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set folder $::env(REPORT_DIR)
file mkdir $folder

# ----------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------

report_worst_slack -max -digits 3           > $folder/timing.rpt
report_tns -digits 3                        >> $folder/timing.rpt
report_design_area                          >> $folder/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format summary -digits 3               > $folder/worst_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 \
                                            > $folder/worst_path.rpt

# ----------------------------------------------------------------------
# Worst slack by register and lane
# ----------------------------------------------------------------------

# An endpoint is named by its register without bit and cell suffix, so
# u_lane2.u_blend.partial[21]$_DFF_P_ counts as stage u_blend.partial of
# lane 2. Macro inputs count under their macro.
set endpoints [all_registers -data_pins]
foreach macro [get_cells -quiet -filter "is_macro" *] {
    lappend endpoints {*}[get_pins -quiet -of_objects $macro -filter "direction == input"]
}

foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    if {[regexp {^u_lane([0-9]+)\.(.*)$} $name -> lane stage]} {
        set key [list $stage $lane]
    } else {
        set key [list $name -]
    }
    if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
    }
    lappend stages([lindex $key 0]) [lindex $key 1]
}

set table [open $folder/lane_stages.rpt w]
puts $table [format "%-44s %9s %9s %9s %9s" stage "lane 0" "lane 1" "lane 2" other]
foreach stage [lsort -dictionary [array names stages]] {
    set row [format "%-44s" $stage]
    foreach lane {0 1 2 -} {
        if {[info exists worst([list $stage $lane])]} {
            append row [format " %9.3f" $worst([list $stage $lane])]
        } else {
            append row [format " %9s" ""]
        }
    }
    puts $table $row
}
close $table

puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
