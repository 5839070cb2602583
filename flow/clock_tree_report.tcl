# ======================================================================
# clock_tree_report.tcl  Clock tree levels, insertion delay and power
# ======================================================================

# One corner a session (CLOCK_CORNER). CLOCK_PARASITICS is a SPEF file,
# extraction or placement, and POWER_FILE, where given, the sign-off
# run's power by instance.
set corner     $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set folder     $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set lib_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($lib_variable)] || ![llength $::env($lib_variable)]} {
    utl::error FLW 970 "No Liberty is given for corner $corner ($lib_variable)."
}
set inputs [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$::env($lib_variable)]
if {[info exists ::env(POWER_FILE)]} {
    lappend inputs $::env(POWER_FILE)
}
if {$parasitics eq "extraction"} {
    lappend inputs $::env(RCX_RULES)
} elseif {$parasitics ne "placement"} {
    lappend inputs $parasitics
}
foreach input $inputs {
    if {![file readable $input]} {
        utl::error FLW 971 "$input is missing."
    }
}

foreach lib $::env($lib_variable) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# The mode's constraints, as sign-off reads them on a built tree. The
# flow's written SDC would not serve, since it names the slow library.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are given without the mode's 5% derates, which timing adds on
# top of them.
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir $folder
if {$parasitics eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/$corner.spef
    read_spef $folder/$corner.spef
    set parasitics_note "extracted with [file tail $::env(RCX_RULES)]"
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set parasitics_note "estimated from placement"
} else {
    read_spef $parasitics
    set parasitics_note "read from [file tail $parasitics]"
}

# ----------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------

# A branch starts at a clock port or at a clock gate's output. Buffers
# and inverters driven by its root are level 1. A sink counts at the
# level of the cell that drives it, 0 where the root drives it.
set branches {}
set clock_of [dict create]
set tree_cells [dict create]
set gate_cells [dict create]
set flop_cells [dict create]
set sram_cells [dict create]
set drivers [dict create]

proc count {branch key level} {
    global tally
    dict incr tally($branch) $key,$level
}

proc walk {clock branch root_net} {
    global branches clock_of tree_cells gate_cells flop_cells sram_cells drivers tally
    global leaf_fanouts depth sinks_of
    lappend branches $branch
    dict set clock_of $branch $clock
    set tally($branch) [dict create]
    set leaf_fanouts($branch) {}
    set depth($branch) 0

    set frontier [list [list $root_net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net level
            set sinks 0
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set inst [get_cells -of_objects $pin]
                set name [string map {\\ {}} [get_full_name $inst]]
                set cell [get_lib_cells -quiet -of_objects $inst]
                if {$cell eq ""} {
                    utl::error FLW 972 "$name on clock net [get_full_name $net] has no Liberty cell."
                }
                set output [get_pins -quiet -of_objects $inst -filter "direction == output"]

                if {[get_property $cell is_memory]} {
                    count $branch srams $level
                    dict set sram_cells $name $clock
                    lappend sinks_of($clock,srams) $pin
                    incr sinks
                } elseif {[get_property $cell is_clock_gate]} {
                    count $branch gates $level
                    dict set gate_cells $name $clock
                    lappend gated [list $inst $output]
                    incr sinks
                } elseif {[get_property $pin is_register_clock]} {
                    count $branch flops $level
                    dict set flop_cells $name $clock
                    lappend sinks_of($clock,flops) $pin
                    incr sinks
                } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter])
                          && [llength $output] == 1} {
                    set kind [expr {[get_property $cell is_buffer] ? "buffers" : "inverters"}]
                    count $branch $kind [expr {$level + 1}]
                    dict set tree_cells $name $clock
                    dict set drivers [string map {\\ {}} [get_full_name $output]] 1
                    set depth($branch) [expr {max($depth($branch), $level + 1)}]
                    lappend next [list [get_nets -of_objects $output] [expr {$level + 1}]]
                } else {
                    count $branch other $level
                }
            }
            if {$level > 0 && $sinks > 0} {
                lappend leaf_fanouts($branch) $sinks
            }
        }
        set frontier $next
    }

    if {[info exists gated]} {
        foreach pair $gated {
            lassign $pair inst output
            dict set drivers [string map {\\ {}} [get_full_name $output]] 1
            set label "$clock [string map {\\ {}} [get_full_name $inst]]"
            walk $clock $label [get_nets -of_objects $output]
        }
    }
}

foreach clock [all_clocks] {
    if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
        continue
    }
    set name [get_name $clock]
    set sinks_of($name,flops) {}
    set sinks_of($name,srams) {}
    foreach source [get_property $clock sources] {
        dict set drivers [get_full_name $source] 1
        walk $name $name [get_nets -of_objects $source]
    }
    if {![llength $sinks_of($name,flops)]} {
        utl::error FLW 973 "Clock $name reaches no register."
    }
}

# A SPEF of another layout leaves tree nets without parasitics.
if {$parasitics ni {extraction placement}} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation \n] {
        if {[dict exists $drivers [string map {\\ {}} [string trim $line]]]} {
            utl::error FLW 974 "Clock net of [string trim $line] has no parasitics in $parasitics."
        }
    }
}

# ----------------------------------------------------------------------
# Tree by branch and level
# ----------------------------------------------------------------------

proc total {branch key} {
    global tally
    set sum 0
    dict for {entry value} $tally($branch) {
        if {[string match $key,* $entry]} {
            incr sum $value
        }
    }
    return $sum
}

proc fanout_range {fanouts} {
    if {![llength $fanouts]} {
        return [list - - -]
    }
    set mean [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]
    return [list [tcl::mathfunc::min {*}$fanouts] [format %.2f $mean] [tcl::mathfunc::max {*}$fanouts]]
}

set report [open $folder/tree.rpt w]
puts $report "Clock tree of [file tail $::env(CLOCK_ODB)]"
puts $report ""
puts $report "Branches"
set columns "%-46s %7s %9s %6s %6s %5s %5s %5s %6s %7s %7s %7s"
puts $report [format $columns branch buffers inverters levels flops srams gates other leaves \
                  fan_min fan_mean fan_max]

proc branch_row {label members levels} {
    global leaf_fanouts
    set row [list $label]
    foreach key {buffers inverters} {
        lappend row [tcl::mathop::+ 0 {*}[lmap branch $members { total $branch $key }]]
    }
    lappend row $levels
    foreach key {flops srams gates other} {
        lappend row [tcl::mathop::+ 0 {*}[lmap branch $members { total $branch $key }]]
    }
    set fanouts [concat {*}[lmap branch $members { set leaf_fanouts($branch) }]]
    return [list {*}$row [llength $fanouts] {*}[fanout_range $fanouts]]
}

foreach branch $branches {
    puts $report [format $columns {*}[branch_row $branch [list $branch] $depth($branch)]]
}
set clocks [lsort -unique [dict values $clock_of]]
foreach clock $clocks {
    set members [dict keys [dict filter $clock_of value $clock]]
    if {[llength $members] > 1} {
        puts $report [format $columns {*}[branch_row "$clock, all branches" $members -]]
    }
}
puts $report [format $columns {*}[branch_row "all clocks" $branches -]]

set columns "%6s %7s %9s %6s %5s %5s %5s"
foreach branch $branches {
    puts $report ""
    puts $report "Levels of $branch"
    puts $report [format $columns level buffers inverters flops srams gates other]
    for {set level 0} {$level <= $depth($branch)} {incr level} {
        set counts [lmap key {buffers inverters flops srams gates other} {
            expr {[dict exists $tally($branch) $key,$level] ? [dict get $tally($branch) $key,$level] : 0}
        }]
        if {[tcl::mathop::+ {*}$counts]} {
            puts $report [format $columns $level {*}$counts]
        }
    }
}
close $report

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------

# Arrival of the rising edge at each sink. The SRAMs' clock lead of
# cts_post.tcl shows as their earlier arrival.
proc sink_figures {pins} {
    set arrivals {}
    set slews {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6
            || ![string is double -strict $slew]} {
            utl::error FLW 975 "[get_full_name $pin] has no clock arrival."
        }
        lappend arrivals $arrival
        lappend slews $slew
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $pins] [format %.3f $low] [format %.3f $mean] [format %.3f $high] \
                [format %.3f [expr {$high - $low}]] [format %.3f [tcl::mathfunc::max {*}$slews]]]
}

set report [open $folder/insertion_$corner.rpt w]
puts $report "Insertion delay at corner $corner, parasitics $parasitics_note (ns)"
puts $report ""
set columns "%-12s %-6s %6s %7s %7s %7s %7s %8s"
puts $report [format $columns clock sinks count min mean max skew max_slew]
foreach clock $clocks {
    set groups [list flops $sinks_of($clock,flops)]
    if {[llength $sinks_of($clock,srams)]} {
        lappend groups srams $sinks_of($clock,srams) \
            all [concat $sinks_of($clock,flops) $sinks_of($clock,srams)]
    }
    foreach {group pins} $groups {
        puts $report [format $columns $clock $group {*}[sink_figures $pins]]
    }
}
close $report

# ----------------------------------------------------------------------
# Power of the workload
# ----------------------------------------------------------------------

proc group_power {cells} {
    global power
    set sums {0.0 0.0 0.0 0.0}
    foreach name [dict keys $cells] {
        if {![dict exists $power $name]} {
            utl::error FLW 979 "$name is not in the power file, which was made from another layout."
        }
        set sums [lmap sum $sums value [dict get $power $name] { expr {$sum + $value} }]
    }
    return $sums
}

if {[info exists ::env(POWER_FILE)]} {
    # The file holds one row per leaf instance: name, cell, then internal,
    # switching, leakage and total power in watts.
    set file [open $::env(POWER_FILE)]
    set header [gets $file]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        utl::error FLW 976 "$::env(POWER_FILE) does not start with the expected header."
    }
    set power [dict create]
    set design {0.0 0.0 0.0 0.0}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            utl::error FLW 977 "Line of $::env(POWER_FILE) cannot be read: $line"
        }
        set values [lrange $fields 2 5]
        dict set power [lindex $fields 0] $values
        set design [lmap sum $design value $values { expr {$sum + $value} }]
    }
    close $file
    if {[lindex $design 3] <= 0.0} {
        utl::error FLW 978 "$::env(POWER_FILE) holds no power."
    }

    set report [open $folder/power.rpt w]
    puts $report "Power of the sign-off workload, from [file tail $::env(POWER_FILE)] (mW)"
    puts $report ""
    set columns "%-34s %6s %9s %9s %9s %9s %7s"
    puts $report [format $columns group cells internal switching leakage total share]
    set buffers [group_power $tree_cells]
    set gates   [group_power $gate_cells]
    set rows [list \
        "clock buffers and inverters" [dict size $tree_cells] $buffers \
        "clock gates"                 [dict size $gate_cells] $gates \
        "clock tree"                  [expr {[dict size $tree_cells] + [dict size $gate_cells]}] \
                                      [lmap a $buffers b $gates { expr {$a + $b} }] \
        "flops"                       [dict size $flop_cells] [group_power $flop_cells] \
        "SRAMs"                       [dict size $sram_cells] [group_power $sram_cells] \
        "design"                      [dict size $power] $design]
    foreach {label size sums} $rows {
        set milliwatts [lmap value $sums { format %.3f [expr {$value * 1e3}] }]
        set share [format %.1f%% [expr {100.0 * [lindex $sums 3] / [lindex $design 3]}]]
        puts $report [format $columns $label $size {*}$milliwatts $share]
    }
    puts $report ""
    puts $report "A net's switching power counts with the cell that drives it, so the clock"
    puts $report "tree's holds the clock pins' capacitance. The flops' and SRAMs' internal"
    puts $report "power holds what their clock pins take, which the file does not split."
    close $report
}
