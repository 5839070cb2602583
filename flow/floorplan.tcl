# ======================================================================
# floorplan.tcl  Block outline from the netlist's area
# ======================================================================

# The core is 4:1 with its long edges north and south, sized for 53%
# utilization with the six macros counted. For the planned block:
#
#   standard cells   0.55 to 0.65 mm2
#   macros           6 x 784.48 x 191.34 um = 0.90 mm2
#   core             (0.60 + 0.90) / 0.53   = 2.83 mm2
#   width, height    2 x sqrt(2.83 mm2), half that root = 3,364 x 841 um
#
# Two macro rows take 2 x 191.34 um of the height, which leaves a band
# of about 460 um for the lane logic. A set DIE_AREA and CORE_AREA stand
# for a frozen outline and are kept.

if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "Outline kept: die $::env(DIE_AREA), core $::env(CORE_AREA)"
    return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Area with macros counted
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {($cell_area + $macro_area) / $::env(LFVA_UTILIZATION)}]

# ----------------------------------------------------------------------
# Core and die on the site grid
# ----------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set aspect [expr {double($::env(LFVA_ASPECT))}]
set width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]

# The margin holds the pins, and the rows start on the row grid of the die.
set margin_x [expr {$site_width * ceil($::env(LFVA_CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(LFVA_CORE_MARGIN) / $row_height)}]

set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                          [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts [format "Cells %.0f um2, macros %.0f um2, core %.0f x %.2f um at %.0f%% utilization" \
          $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
