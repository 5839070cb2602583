# ======================================================================
# capture_regions.tcl  Capture registers held beside their macro's outputs
# ======================================================================

# Each macro's read data goes straight into its lane's capture register,
# a path with under 1 ns to spare at the slow corner. The flops that a
# macro's A_DOUT pins drive are held in a band along its pin edge, so that
# they form two rows within about 100 um of the pins. Other cells may use
# the band too.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(LFVA_MACRO_HALO)
set depth $::env(LFVA_CAPTURE_BAND)

# Pins are taken in groups of four along the edge, and each group's flops
# get a band between the midpoints to the neighbouring groups, so that no
# flop drifts along the edge away from its own pin.
set group_size 4

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]

    # Flops on the read data, by connection, with their pin's x
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || ![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {$inst ne $macro && [$sink isInputSignal] && [[$inst getMaster] isSequential]} {
                lappend pins [list $pin_x $inst]
            }
        }
    }
    if {[llength $pins] != 64} {
        utl::error FLW 920 "Macro $name drives [llength $pins] capture flops, not 64."
    }
    set pins [lsort -integer -index 0 $pins]

    # Band on the side that the pins face
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set top    [expr {[$box yMin] - round($halo * $dbu)}]
        set bottom [expr {$top - round($depth * $dbu)}]
    } else {
        set bottom [expr {[$box yMax] + round($halo * $dbu)}]
        set top    [expr {$bottom + round($depth * $dbu)}]
    }

    for {set first 0} {$first < 64} {incr first $group_size} {
        set last [expr {$first + $group_size - 1}]
        if {$first == 0} {
            set left [$box xMin]
        } else {
            set left [expr {([lindex $pins $first-1 0] + [lindex $pins $first 0]) / 2}]
        }
        if {$last == 63} {
            set right [$box xMax]
        } else {
            set right [expr {([lindex $pins $last 0] + [lindex $pins $last+1 0]) / 2}]
        }
        set label "capture_${name}_$first"
        set region [odb::dbRegion_create $block $label]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $bottom $right $top
        set group [odb::dbGroup_create $region $label]
        foreach pin [lrange $pins $first $last] {
            $group addInst [lindex $pin 1]
        }
    }
    utl::info FLW 921 "Macro $name: 64 capture flops in [expr {64 / $group_size}] bands along its pins."
}
