# ======================================================================
# ir_estimate.tcl  Static IR drop with chip strap supply points
# ======================================================================

set def_file    $::env(IR_DEF)
set power_file  $::env(IR_POWER)
set out_dir     $::env(IR_DIR)
set pitches     $::env(IR_PITCHES)
set share_mv    $::env(IR_SHARE_MV)
set search_step $::env(IR_SEARCH_STEP)
set phases      $::env(IR_PHASES)

set supply_v    1.2
set budget_mv   [expr {0.03 * $supply_v * 1000.0}]
set strap_layer TopMetal1

# Each source is a square of one strap width centred on the crossing.
set source_size 3.0

if {![file isfile $power_file] || ![file readable $power_file]} {
    error "power file $power_file is missing or unreadable"
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_south [expr {double([$die yMin]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------
# Instance power of the workload
# ----------------------------------------------------------------------

# Every instance must get its figure from the file. One left out would
# fall back to the solver's own power, which knows no workload.
set stream  [open $power_file]
set columns [split [gets $stream] "\t"]
set name_column  [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    close $stream
    error "$power_file has no instance and total_w columns"
}

set line_number 1
set total_w 0.0
array set powered {}
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    set name   [lindex $fields $name_column]
    set power  [lindex $fields $power_column]
    if {[llength $fields] != [llength $columns] || ![string is double -strict $power] || $power < 0} {
        close $stream
        error "$power_file line $line_number cannot be read: $line"
    }
    # Some readers keep the DEF escapes of bus brackets in instance names.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        close $stream
        error "$power_file line $line_number names $name, which the layout does not hold"
    }
    if {[info exists powered($name)]} {
        close $stream
        error "$power_file line $line_number repeats $name"
    }
    set powered($name) 1
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_w [expr {$total_w + $power}]
}
close $stream

set instance_count [llength [$block getInsts]]
if {[array size powered] != $instance_count} {
    error "$power_file gives power for [array size powered] of $instance_count instances"
}
if {$total_w <= 0.0} {
    error "$power_file gives no power"
}
puts [format "ir_estimate: %d instances, %.2f mW from %s" $instance_count [expr {$total_w * 1e3}] $power_file]

# ----------------------------------------------------------------------
# Straps of each rail
# ----------------------------------------------------------------------

# Returns {x south north} in microns for each TopMetal1 shape of a net.
proc rail_straps {net_name} {
    global block dbu strap_layer
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                continue
            }
            if {[$box getDY] <= [$box getDX]} {
                error "$net_name has a $strap_layer shape that is not vertical"
            }
            lappend straps [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $straps] == 0} {
        error "$net_name has no $strap_layer straps"
    }
    return $straps
}

set rail_voltage [dict create VDD $supply_v VSS 0.0]
dict for {rail voltage} $rail_voltage {
    set_pdnsim_net_voltage -net $rail -voltage $voltage
    set straps($rail) [rail_straps $rail]
}

# ----------------------------------------------------------------------
# Source models
# ----------------------------------------------------------------------

# Sources at the die edge, on straps that reach it. The short straps
# over the east macros end inside the block and get none.
proc end_sources {rail} {
    global straps die_south die_north source_size
    set half [expr {$source_size / 2.0}]
    set points {}
    foreach strap $straps($rail) {
        lassign $strap x south north
        if {abs($south - $die_south) < 0.01} {
            lappend points [list $x [expr {$south + $half}]]
        }
        if {abs($north - $die_north) < 0.01} {
            lappend points [list $x [expr {$north - $half}]]
        }
    }
    return $points
}

# Chip straps run east to west at y = offset + k * pitch. Each one that
# crosses a strap of the rail is taken as an ideal source there.
proc crossing_sources {rail pitch offset} {
    global straps die_south die_north
    set points {}
    for {set y [expr {$die_south + $offset}]} {$y <= $die_north} {set y [expr {$y + $pitch}]} {
        foreach strap $straps($rail) {
            lassign $strap x south north
            if {$y >= $south && $y <= $north} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# ----------------------------------------------------------------------
# Solution and worst node
# ----------------------------------------------------------------------

# Returns the solver's worst node drop and the cell supply pin with the
# worst drop: {node_mv pin_mv instance x y}. The solver prints its figure
# to three digits only, so the pin figure is the one reported.
proc solve {rail model points} {
    global out_dir rail_voltage source_size
    set voltage [dict get $rail_voltage $rail]
    if {[llength $points] == 0} {
        error "$rail $model has no sources"
    }

    set source_file  $out_dir/$rail.$model.vsrc
    set voltage_file $out_dir/$rail.$model.voltage.csv
    set stream [open $source_file w]
    foreach point $points {
        puts $stream [format "%.3f,%.3f,%.3f,%.3f" {*}$point $source_size $voltage]
    }
    close $stream

    utl::teeStringBegin
    analyze_power_grid -net $rail -vsrc $source_file -voltage_file $voltage_file
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> worst_v]} {
        error "$rail $model: no worst drop in the solver report"
    }

    set stream [open $voltage_file]
    gets $stream
    set pin_drop -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y node_v
        set drop [expr {abs($voltage - $node_v)}]
        if {$drop > $pin_drop} {
            set pin_drop $drop
            set worst [list $instance $x $y]
        }
    }
    close $stream
    if {$pin_drop < 0} {
        error "$rail $model: $voltage_file holds no voltages"
    }
    return [list [expr {$worst_v * 1e3}] [expr {$pin_drop * 1e3}] {*}$worst]
}

set report_lines {}
proc record {rail model sources result} {
    global report_lines budget_mv share_mv
    lassign $result node_drop drop instance x y
    set verdict [expr {$drop <= $share_mv ? "within" : "OVER"}]
    set line [format "%-4s  %-32s  %7d  %8.3f  %7.1f%%  %8.3f  %8.2f  %6.2f  %-6s  %s" \
        $rail $model $sources $drop [expr {100.0 * $drop / $budget_mv}] $node_drop $x $y $verdict $instance]
    lappend report_lines $line
    puts "ir_estimate: $line"
    return $drop
}

# ----------------------------------------------------------------------
# Strap ends and stated pitches
# ----------------------------------------------------------------------

foreach rail {VDD VSS} {
    set points [end_sources $rail]
    record $rail ends [llength $points] [solve $rail ends $points]

    foreach pitch $pitches {
        set offset [expr {$pitch / 2.0}]
        set points [crossing_sources $rail $pitch $offset]
        set result [solve $rail pitch$pitch $points]
        record $rail [format "pitch %g, offset %g" $pitch $offset] [llength $points] $result
    }
}

# ----------------------------------------------------------------------
# Widest pitch within the share
# ----------------------------------------------------------------------

# The chip places its straps without regard to the block, so each pitch
# is judged at the worst of several offsets. A pitch above the die
# height can miss the block, which bounds the search.
set die_height [expr {$die_north - $die_south}]
set search_pitches {}
for {set pitch $search_step} {$pitch < $die_height} {set pitch [expr {$pitch + $search_step}]} {
    lappend search_pitches $pitch
}
lappend search_pitches [expr {floor($die_height * 100.0 + 1e-6) / 100.0}]

proc worst_of {rail label runs} {
    set worst {-1.0 -1.0}
    foreach run $runs {
        lassign $run model pitch offset
        set points [crossing_sources $rail $pitch $offset]
        set result [solve $rail $model $points]
        if {[lindex $result 1] > [lindex $worst 1]} {
            set worst  $result
            set where  [format "$label" $pitch $offset]
            set count  [llength $points]
        }
        file delete $::out_dir/$rail.$model.voltage.csv
    }
    return [record $rail $where $count $worst]
}

set widest_pitch 0.0
set widest_drop  0.0
foreach pitch $search_pitches {
    set runs {}
    for {set phase 0} {$phase < $phases} {incr phase} {
        set offset [expr {$pitch * $phase / double($phases)}]
        lappend runs [list [format "sweep%g_%g" $pitch $offset] $pitch $offset]
    }
    set pitch_worst 0.0
    foreach rail {VDD VSS} {
        set pitch_worst [expr {max($pitch_worst, [worst_of $rail "pitch %g, worst offset %.1f" $runs])}]
    }
    if {$pitch_worst > $share_mv} {
        break
    }
    set widest_pitch $pitch
    set widest_drop  $pitch_worst
}

# Adding a source can only lower the drop, and every pitch up to the die
# height puts at least one chip strap across the block. A lone strap at
# the worst of the heights tried therefore bounds every such pitch at any
# offset, as closely as the heights are sampled.
set runs {}
for {set step 0} {$step <= 2 * $phases} {incr step} {
    set y [expr {$die_height * $step / (2.0 * $phases)}]
    lappend runs [list [format "single%g" $y] [expr {2.0 * $die_height}] $y]
}
set single_drop 0.0
foreach rail {VDD VSS} {
    set single_drop [expr {max($single_drop, [worst_of $rail {one strap, worst at y %2$.1f} $runs])}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set stream [open $out_dir/ir_estimate.rpt w]
puts $stream "layout       $def_file"
puts $stream "power        $power_file"
puts $stream [format "total power  %.2f mW over %d instances" [expr {$total_w * 1e3}] $instance_count]
puts $stream [format "budget       %.1f mV (3%% of %.1f V), block share %.1f mV" $budget_mv $supply_v $share_mv]
puts $stream ""
puts $stream [format "%-4s  %-32s  %7s  %8s  %8s  %8s  %8s  %6s  %-6s  %s" \
    rail model sources "pin mV" "of 36mV" "node mV" "x um" "y um" share "worst pin"]
foreach line $report_lines {
    puts $stream $line
}
puts $stream ""
if {$widest_pitch > 0} {
    puts $stream [format "widest searched pitch within %.1f mV at every offset: %g um (worst %.3f mV)" \
        $share_mv $widest_pitch $widest_drop]
} else {
    puts $stream [format "no searched pitch keeps the drop within %.1f mV" $share_mv]
}
puts $stream [format "one chip strap at the worst height: %.3f mV, %s the share" \
    $single_drop [expr {$single_drop <= $share_mv ? "within" : "over"}]]
close $stream
