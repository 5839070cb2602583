# ======================================================================
# spare_cells.tcl  Spare cell groups for changes in metal only
# ======================================================================

# The flow sources this file inside a procedure, so the procedures below
# take what they share through '::'.

source [file join [file dirname [info script]] db_procs.tcl]

foreach name {LFVA_SPARE_PREFIX LFVA_SPARE_PITCH LFVA_SPARE_CELLS LFVA_CONTROL_STRIP LFVA_MACRO_HALO} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        utl::error FLW 1010 "$name is not set, so no spare cells can be placed."
    }
}

set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]
set prefix   $::env(LFVA_SPARE_PREFIX)
set pitch    $::env(LFVA_SPARE_PITCH)
set contents $::env(LFVA_SPARE_CELLS)
set strip    $::env(LFVA_CONTROL_STRIP)
set halo     $::env(LFVA_MACRO_HALO)

if {![string is double -strict $pitch] || $pitch <= 0} {
    utl::error FLW 1011 "LFVA_SPARE_PITCH is '$pitch', not a length in um."
}
if {[llength $contents] % 2 != 0} {
    utl::error FLW 1012 "LFVA_SPARE_CELLS must pair each master with a count."
}

proc spare_um {value} {
    return [expr {double($value) / $::spare_dbu}]
}

proc spare_dbu {value} {
    return [expr {round($value * $::spare_dbu)}]
}

proc signal_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

set members {}
set group_width 0.0
foreach {name count} $contents {
    if {![string is integer -strict $count] || $count < 1} {
        utl::error FLW 1014 "LFVA_SPARE_CELLS gives $name a count of '$count'."
    }
    set master [find_master $name]
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend members $master
    }
    set group_width [expr {$group_width + $count * [spare_um [$master getWidth]]}]
}

# Every input is tied: RESET_B high so a spare flop is out of reset when
# it is taken into use, all others low. The clock pins go to a tie too,
# which keeps the spare flops off the clock tree.
set fanout_limit 8
set tie_low  [find_master sg13g2_tielo]
set tie_high [find_master sg13g2_tiehi]
set low_loads  0
set high_loads 0
foreach master $members {
    foreach pin [signal_inputs $master] {
        if {$pin eq "RESET_B"} {
            incr high_loads
        } else {
            incr low_loads
        }
    }
}
set low_ties  [expr {($low_loads + $fanout_limit - 1) / $fanout_limit}]
set high_ties [expr {($high_loads + $fanout_limit - 1) / $fanout_limit}]
set group_width [expr {$group_width + $low_ties * [spare_um [$tie_low getWidth]] \
                           + $high_ties * [spare_um [$tie_high getWidth]]}]

# ----------------------------------------------------------------------
# Regions and their free rectangles
# ----------------------------------------------------------------------

set core [$::spare_block getCoreArea]
set core_left   [spare_um [$core xMin]]
set core_right  [spare_um [$core xMax]]
set core_bottom [spare_um [$core yMin]]
set core_top    [spare_um [$core yMax]]
set column [expr {($core_right - $core_left - $strip) / 3.0}]

set regions [list [list ctl $core_left [expr {$core_left + $strip}]]]
for {set lane 0} {$lane < 3} {incr lane} {
    set left [expr {$core_left + $strip + $lane * $column}]
    lappend regions [list lane$lane $left [expr {$left + $column}]]
}

set ::spare_keepouts {}
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_keepouts [list \
            [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
            [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
    }
}

# The x spans of a region that no keep-out covers between two heights
proc free_spans {left right bottom top} {
    set spans [list [list $left $right]]
    foreach keepout $::spare_keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 >= $top || $y1 <= $bottom} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend cut $span
                continue
            }
            if {$x0 > $a} {
                lappend cut [list $a $x0]
            }
            if {$x1 < $b} {
                lappend cut [list $x1 $b]
            }
        }
        set spans $cut
    }
    return $spans
}

# A region is cut into slabs at the keep-outs' edges, and slabs with the
# same free spans join into one rectangle. A lane column gives its band
# between the macros and four arms beside them.
proc free_rectangles {left right bottom top} {
    set heights [list $bottom $top]
    foreach keepout $::spare_keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x1 > $left && $x0 < $right} {
            foreach y [list $y0 $y1] {
                if {$y > $bottom && $y < $top} {
                    lappend heights $y
                }
            }
        }
    }
    set heights [lsort -real -unique $heights]

    set rectangles {}
    set open_spans {}
    set open_indices {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set spans [free_spans $left $right $low $high]
        if {$spans eq $open_spans} {
            foreach index $open_indices {
                lset rectangles $index 3 $high
            }
            continue
        }
        set open_spans $spans
        set open_indices {}
        foreach span $spans {
            lappend open_indices [llength $rectangles]
            lappend rectangles [list [lindex $span 0] $low [lindex $span 1] $high]
        }
    }
    return $rectangles
}

# ----------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------

# Each rectangle gets the fewest groups whose spacing is within the pitch
# in x and in y, each group at the centre of its share.
set sites {}
foreach region $regions {
    lassign $region region_name left right
    set index 0
    foreach rectangle [free_rectangles $left $right $core_bottom $core_top] {
        lassign $rectangle x0 y0 x1 y1
        set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
        set rows    [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set col 0} {$col < $columns} {incr col} {
                set x [expr {$x0 + ($col + 0.5) * ($x1 - $x0) / $columns}]
                set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
                lappend sites [list $region_name [format "%s%s_g%02d" $prefix $region_name $index] $x $y]
                incr index
            }
        }
    }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# A group is laid out in three rows around its site. The detailed placer
# legalizes the cells and the logic that global placement put there.
set row_site   [[lindex [$::spare_block getRows] 0] getSite]
set row_height [spare_um [$row_site getHeight]]
set site_width [spare_um [$row_site getWidth]]
set row_length [expr {$group_width / 3.0 + 10.0}]

# Names of the cells and ties in every group
set layout {}
set number 0
foreach master $members {
    lappend layout [list $master [format c%02d $number]]
    incr number
}
for {set tie 0} {$tie < $low_ties} {incr tie} {
    lappend layout [list $tie_low tlo$tie]
}
for {set tie 0} {$tie < $high_ties} {incr tie} {
    lappend layout [list $tie_high thi$tie]
}

set created_cells {}
set created_ties  {}
set tie_nets      {}
set summary [dict create]
foreach site $sites {
    lassign $site region_name group x y

    set bottom [expr {$core_bottom + round(($y - $core_bottom) / $row_height - 1.5) * $row_height}]
    set start  [expr {$x - $row_length / 2.0}]
    set cursor $start
    set row 0
    set group_cells {}
    set lows {}
    set highs {}
    foreach entry $layout {
        lassign $entry master suffix
        set width [spare_um [$master getWidth]]
        if {$cursor + $width > $start + $row_length && $cursor > $start} {
            incr row
            set cursor $start
        }
        set inst [odb::dbInst_create $::spare_block $master ${group}_$suffix]
        if {$inst eq "NULL"} {
            utl::error FLW 1015 "Could not create ${group}_$suffix; the name may be taken."
        }
        $inst setLocation [spare_dbu [expr {$site_width * round($cursor / $site_width)}]] \
            [spare_dbu [expr {$bottom + $row * $row_height}]]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        if {$master eq $tie_low} {
            lappend lows $inst
        } elseif {$master eq $tie_high} {
            lappend highs $inst
        } else {
            lappend group_cells $inst
        }
    }

    # Inputs in pin order, at most eight on a tie
    set low_iterms {}
    set high_iterms {}
    foreach inst $group_cells {
        foreach pin [signal_inputs [$inst getMaster]] {
            if {$pin eq "RESET_B"} {
                lappend high_iterms [$inst findITerm $pin]
            } else {
                lappend low_iterms [$inst findITerm $pin]
            }
        }
    }
    foreach {ties iterms kind output} [list $lows $low_iterms lo L_LO $highs $high_iterms hi L_HI] {
        set index 0
        foreach tie $ties {
            set net [odb::dbNet_create $::spare_block ${group}_$kind$index]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $iterms [expr {$index * $fanout_limit}] [expr {($index + 1) * $fanout_limit - 1}]] {
                $iterm connect $net
            }
            lappend tie_nets $net
            incr index
        }
    }

    lappend created_cells {*}$group_cells
    lappend created_ties {*}$lows {*}$highs
    dict incr summary $region_name
}

# Supplies first, then dont_touch. The spare flops stay movable, because
# the clock-tree builder stops on a flop marked dont_touch, even one off
# the tree.
global_connect
foreach inst [concat $created_cells $created_ties] {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc cell_area {master} {
    return [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}

set logic_count 0
set logic_area  0.0
foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $prefix* [$inst getName]]} {
        continue
    }
    if {[regexp {SPACER|WELLTAP|ENDCAP|ANTENNA} [$master getType]] || [llength [signal_inputs $master]] == 0} {
        continue
    }
    incr logic_count
    set logic_area [expr {$logic_area + [cell_area $master]}]
}

set group_area 0.0
foreach master $members {
    set group_area [expr {$group_area + [cell_area $master]}]
}
set tie_area [expr {$low_ties * [cell_area $tie_low] + $high_ties * [cell_area $tie_high]}]
set group_count [llength $sites]
set spare_count [llength $created_cells]

set lines {}
lappend lines [format "%-8s %6s %6s %6s %12s" region groups cells ties "area um2"]
dict for {region_name count} $summary {
    lappend lines [format "%-8s %6d %6d %6d %12.1f" $region_name $count \
                       [expr {$count * [llength $members]}] [expr {$count * ($low_ties + $high_ties)}] \
                       [expr {$count * ($group_area + $tie_area)}]]
}
lappend lines [format "%-8s %6d %6d %6d %12.1f" total $group_count $spare_count [llength $created_ties] \
                   [expr {$group_count * ($group_area + $tie_area)}]]
lappend lines ""
lappend lines [format "group         %d cells and %d ties, %.1f um2 and %.1f um2 of ties, pitch %s um" \
                   [llength $members] [expr {$low_ties + $high_ties}] $group_area $tie_area $pitch]
lappend lines [format "share         %d spare cells of %d logic cells (%.2f%%), %.0f of %.0f um2 (%.2f%%)" \
                   $spare_count $logic_count [expr {100.0 * $spare_count / $logic_count}] \
                   [expr {$group_count * $group_area}] $logic_area \
                   [expr {100.0 * $group_count * $group_area / $logic_area}]]
lappend lines ""
lappend lines [format "%-18s %-6s %10s %10s" group region x y]
foreach site $sites {
    lassign $site region_name group x y
    lappend lines [format "%-18s %-6s %10.2f %10.2f" $group $region_name $x $y]
}

foreach line $lines {
    puts $line
}
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
    set report [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
    puts $report [join $lines \n]
    close $report
}

utl::info FLW 1016 [format "Placed %d spare groups of %d cells (%d spare cells, %.2f%% of the logic cells)." \
                        $group_count [llength $members] $spare_count [expr {100.0 * $spare_count / $logic_count}]]
