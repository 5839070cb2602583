# ======================================================================
# macros.tcl  View memory macros in three lane columns
# ======================================================================

# The control strip takes the west end of the core, and three lane
# columns of equal width follow eastward, lane 0 first. Each column has
# its u_sram_lo against the north edge (R0, pins facing south) and its
# u_sram_hi against the south edge (MX, pins facing north), centered, so
# both pin edges face the lane logic in the band between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set strip  $::env(LFVA_CONTROL_STRIP)
set halo   $::env(LFVA_MACRO_HALO)
set column [expr {($core_right - $core_left - $strip) / 3.0}]

# The placement grid of a macro is the manufacturing grid of the kit.
proc on_grid {value} {
    return [expr {0.005 * round($value / 0.005)}]
}

# ----------------------------------------------------------------------
# Macros by master, lane and half by instance name
# ----------------------------------------------------------------------

set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] ne $sram} {
        if {[$master isBlock]} {
            utl::error FLW 904 "Macro $name of [$master getName] has no place in the floorplan."
        }
        continue
    }
    if {![regexp {u_lane([0-9]+)\.u_sram_(lo|hi)} $name -> lane half]} {
        utl::error FLW 901 "Macro $name belongs to no lane column."
    }

    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$width > $column - 2 * $halo} {
        utl::error FLW 902 "Macro $name is wider than its lane column ($column um)."
    }

    set x [on_grid [expr {$core_left + $strip + $lane * $column + ($column - $width) / 2.0}]]
    if {$half eq "lo"} {
        set y [on_grid [expr {$core_top - $height}]]
        set orient R0
    } else {
        set y [on_grid $core_bottom]
        set orient MX
    }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s lane %d at %9.3f %8.3f %s" $name $lane $x $y $orient]

    # Keep-out of macro and halo, clipped to the core
    set x_low  [expr {max($core_left, $x - $halo)}]
    set x_high [expr {min($core_right, $x + $width + $halo)}]
    set y_low  [expr {max($core_bottom, $y - $halo)}]
    set y_high [expr {min($core_top, $y + $height + $halo)}]
    odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    incr placed
}

if {$placed != 6} {
    utl::error FLW 903 "Found $placed view memory macros, expected 6."
}

# Rows end a halo away from each macro, which the macro grid keeps too.
cut_rows -halo_width_x $halo -halo_width_y $halo
