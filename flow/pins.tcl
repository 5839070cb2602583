# ======================================================================
# pins.tcl  Pin regions on the north, south and west edges
# ======================================================================

# North and south pins stand only where no macro is: over the control
# strip or in the channels between the lane columns. The channel east of
# each lane's macros takes that lane's pixel component.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  $::env(LFVA_MACRO_HALO)

set die_left  [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        utl::error FLW 911 "No port matches $pattern."
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------
# Free stretches of the long edges
# ----------------------------------------------------------------------

# The two macros of a column share their x span, so the west edge of the
# column's macros, less the halo, ends the stretch that lies before it.
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {u_lane([0-9]+)\.} [$inst getName] -> lane
    set box [$inst getBBox]
    dict set spans $lane [list [expr {double([$box xMin]) / $dbu - $halo}] \
                               [expr {double([$box xMax]) / $dbu + $halo}]]
}

set lanes [lsort -integer [dict keys $spans]]
set strip_end [lindex [dict get $spans [lindex $lanes 0]] 0]
foreach lane $lanes {
    set channel_start [lindex [dict get $spans $lane] 1]
    set next [expr {$lane + 1}]
    set channel_end [expr {[dict exists $spans $next] ? [lindex [dict get $spans $next] 0] : $die_right}]
    dict set channels $lane [format "%.2f-%.2f" $channel_start $channel_end]
}
set strip [format "%.2f-%.2f" $die_left $strip_end]

# ----------------------------------------------------------------------
# North edge, view-tile stream over the control strip
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports tile_*] -region top:$strip

# ----------------------------------------------------------------------
# South edge, strobes over the strip and components by lane
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [concat [ports tcon_frame] [ports tcon_line] \
                                      [ports tcon_pixel] [ports tcon_valid]] -region bottom:$strip

foreach lane $lanes {
    set high [expr {23 - 8 * $lane}]
    set bits {}
    for {set bit $high} {$bit > $high - 8} {incr bit -1} {
        lappend bits "tcon_rgb\[$bit\]"
    }
    set_io_pin_constraint -pin_names $bits -region bottom:[dict get $channels $lane]
}

# ----------------------------------------------------------------------
# West edge, everything else
# ----------------------------------------------------------------------

set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match tile_* $name] || [string match tcon_* $name]} {
        continue
    }
    lappend west $name
}
set_io_pin_constraint -pin_names [lsort -dictionary $west] -region left:*
