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
# Pins from a table
# ----------------------------------------------------------------------

# A speed grade that keeps release 1.2's pins names its table in
# LFVA_PIN_TABLE, and the regions below are then not set. place_pin leaves
# each pin fixed, so the flow's place_pins that follows finds no pin to
# place and moves none. With -placed_status it would place them all again.
if {[info exists ::env(LFVA_PIN_TABLE)] && $::env(LFVA_PIN_TABLE) ne ""} {
    set table_file [open $::env(LFVA_PIN_TABLE)]
    set table {}
    foreach line [split [read $table_file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 11} {
            utl::error FLW 912 "Pin table line has [llength $fields] fields, 11 expected: $line"
        }
        if {[dict exists $table [lindex $fields 0]]} {
            utl::error FLW 919 "Pin table names [lindex $fields 0] twice."
        }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $table_file

    set signals {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signals [$bterm getName]
        }
    }
    foreach name $signals {
        if {![dict exists $table $name]} {
            utl::error FLW 913 "Port $name is not in the pin table."
        }
    }
    foreach name [dict keys $table] {
        if {$name ni $signals} {
            utl::error FLW 914 "Pin table names $name, which is no port of the block."
        }
    }

    # Rectangles are worked in database units, so that the centre and size
    # given to place_pin come out exactly as recorded.
    dict for {name row} $table {
        lassign $row direction layer x0 y0 x1 y1 x y orientation status
        if {$orientation ne "N"} {
            utl::error FLW 915 "Pin $name has orientation $orientation, only N can be placed."
        }
        set io_type [[$block findBTerm $name] getIoType]
        if {$direction ne $io_type} {
            utl::error FLW 916 "Pin $name is $direction in the table but $io_type in the block."
        }
        set left   [expr {round(($x + $x0) * $dbu)}]
        set bottom [expr {round(($y + $y0) * $dbu)}]
        set right  [expr {round(($x + $x1) * $dbu)}]
        set top    [expr {round(($y + $y1) * $dbu)}]
        if {($left + $right) % 2 || ($bottom + $top) % 2} {
            utl::error FLW 917 "Pin $name has no centre on the database grid."
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
            -pin_size [list [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
    }
    utl::info FLW 918 "[dict size $table] pins placed from the pin table."
    return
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
