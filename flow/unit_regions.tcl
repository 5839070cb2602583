# ======================================================================
# unit_regions.tcl  Units held in the strip and lane columns for placement
# ======================================================================

# The capture registers are held beside their macros first. Then every
# standard cell is given a unit, and the units are held in the parts of
# the floorplan that its data flow gives them: each lane (u_laneN) in its
# own column, the other units (register block, settings, strobes, tile
# writer, reset synchronizers) in the control strip. Each lane reads only
# its own SRAM pair, so only the writer's data, the staged settings, the
# fill colour and the strobes then cross from the strip into the lanes.
#
# The flat netlist names only registers and a few cells after their unit.
# Every other cell takes the unit that most of its neighbours on nets of
# up to LFVA_UNIT_NET_PINS pins have, round by round from the named cells
# outward; a cell that no such net reaches joins the strip.
#
# The placer closes a region that holds cells to all other cells. The
# regions leave free rows for the cells that the flow adds before its
# global placement (the ports' buffers): the channels between the lane
# columns and a margin of LFVA_UNIT_MARGIN along the strip's die edges.
# The script runs before both global placements, the one without pins
# and the flow's own, and gives the cells their units again each time;
# unit_regions_drop.tcl drops the regions after the second.

set block [ord::get_db_block]
set have_capture 0
foreach region [$block getRegions] {
    if {[string match capture_* [$region getName]]} {
        set have_capture 1
    }
}
if {!$have_capture} {
    source [file join [file dirname [info script]] capture_regions.tcl]
}
set ::unit_regions_proc_only 1
source [file join [file dirname [info script]] unit_regions_drop.tcl]
unset ::unit_regions_proc_only
drop_unit_regions ""

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(LFVA_MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(LFVA_CAPTURE_BAND) * $dbu)}]
set net_pins $::env(LFVA_UNIT_NET_PINS)
set margin [expr {round($::env(LFVA_UNIT_MARGIN) * $dbu)}]

# ----------------------------------------------------------------------
# Boxes: the strip within its margin, and each lane's band
# ----------------------------------------------------------------------

# A lane's box spans its macros' width between its two capture bands;
# the strip's runs from the margin at the west, north and south edges to
# the halo west of lane 0's macros.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_lane([0-9]+)\.u_sram_(lo|hi)} [$inst getName] -> lane half]} {
        utl::error FLW 930 "Macro [$inst getName] belongs to no lane column."
    }
    dict set macros $lane $half [$inst getBBox]
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2}} {
    utl::error FLW 931 "Lane columns found: [dict keys $macros], expected 0 1 2."
}

set strip_east [expr {[[dict get $macros 0 lo] xMin] - $halo}]
set boxes [dict create strip [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
                                   $strip_east [expr {[$core yMax] - $margin}]]]
foreach lane {0 1 2} {
    set low  [expr {[[dict get $macros $lane hi] yMax] + $halo + $depth}]
    set high [expr {[[dict get $macros $lane lo] yMin] - $halo - $depth}]
    dict set boxes lane$lane [list [[dict get $macros $lane lo] xMin] $low [[dict get $macros $lane lo] xMax] $high]
}

# ----------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------

proc unit_of_name {name} {
    if {[regexp {^u_lane([0-9]+)\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_[a-z_]+\.} $name]} {
        return strip
    }
    return ""
}

# Cells to place: standard cells outside the capture groups
set free {}
set unit [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set name [$inst getName]
    set found [unit_of_name $name]
    if {$found ne ""} {
        dict set unit $name $found
    } else {
        lappend free $inst
    }
}
set named [dict size $unit]

# Neighbours of each free cell on the small signal nets
set neighbours [dict create]
foreach inst $free {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > $net_pins} {
            continue
        }
        foreach other $iterms {
            set peer [$other getInst]
            if {$peer ne $inst && ![[$peer getMaster] isBlock]} {
                lappend list [$peer getName]
            }
        }
    }
    dict set neighbours [$inst getName] $list
}

# Rounds of majority among the neighbours that have a unit
set rounds 0
set left_over $free
while {[llength $left_over]} {
    incr rounds
    set found {}
    set still {}
    foreach inst $left_over {
        set name [$inst getName]
        set votes [dict create]
        foreach peer [dict get $neighbours $name] {
            if {[dict exists $unit $peer]} {
                dict incr votes [dict get $unit $peer]
            }
        }
        if {[dict size $votes] == 0} {
            lappend still $inst
            continue
        }
        set best ""
        set most 0
        foreach candidate [lsort [dict keys $votes]] {
            if {[dict get $votes $candidate] > $most} {
                set best $candidate
                set most [dict get $votes $candidate]
            }
        }
        lappend found $name $best
    }
    if {![llength $found]} {
        break
    }
    foreach {name best} $found {
        dict set unit $name $best
    }
    set left_over $still
}
foreach inst $left_over {
    dict set unit [$inst getName] strip
}
utl::info FLW 934 "Units: $named cells by name, [expr {[llength $free] - [llength $left_over]}] by\
    their neighbours in $rounds rounds, [llength $left_over] reached by no small net (strip)."

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

set members [dict create]
dict for {name found} $unit {
    dict lappend members $found [$block findInst $name]
}

dict for {name box} $boxes {
    if {![dict exists $members $name]} {
        utl::error FLW 932 "No cell belongs to the $name region."
    }
    set label "unit_$name"
    set region [odb::dbRegion_create $block $label]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set group [odb::dbGroup_create $region $label]
    set cell_area 0.0
    foreach inst [dict get $members $name] {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    utl::info FLW 933 [format "Region %s: x %.2f to %.2f, y %.2f to %.2f um, %d cells of %.0f um2 in %.0f um2 (%.1f%%)." \
                           $label [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
                           [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
                           [llength [dict get $members $name]] $cell_area $area [expr {100.0 * $cell_area / $area}]]
}
