# ======================================================================
# cts_post.tcl  SRAM clock lead, port budgets and repair
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::fanout_limit 8

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 950 "Cell $name is not in the libraries."
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Late arrival of the rising edge, which the slow corner sets
proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Taps of the ungated tree
# ----------------------------------------------------------------------

# Every buffer output below the clock port, down to the clock gates, is a
# tap with the macros' own ungated clock.
set ::taps {}
set frontier [list [$block findNet $::sram_clock_net]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
            if {$cell eq "" || ![get_property $cell is_buffer]} {
                continue
            }
            set output [output_of $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend ::taps $output
                lappend next [$output getNet]
            }
        }
    }
    set frontier $next
}
if {![llength $::taps]} {
    utl::error FLW 951 "The tree of $::sram_clock_net has no buffers to tap."
}

# ----------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------

# Each macro gets a buffer just outside its halo, in front of A_CLK, so
# the slew at the pin stays sharp whatever tap feeds it. Its size is
# chosen with the tap. The buffer and its net are dont_touch, so that
# repair keeps the lead.
set ::buffer_masters [lmap cell $::env(LFVA_SRAM_CLOCK_BUFFERS) { find_master $cell }]
set buffer_master [lindex $::buffer_masters 0]
set halo [expr {round(($::env(LFVA_MACRO_HALO) + 2.0) * $dbu)}]

foreach name $::sram_clock_pins {
    set macro [$block findInst $name]
    set pin [$macro findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set y [expr {[$box yMin] - $halo - [$buffer_master getHeight]}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }

    set suffix [string map {. _} [regsub {\.u_macro$} $name {}]]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$suffix]
    set net [odb::dbNet_create $block sram_clock_$suffix]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set ::macro_buffer($name) $buffer
    set ::macro_location($name) [list $pin_x $pin_y]

    # Registers that launch into the macro or capture from it
    set clock_pins {}
    foreach macro_pin [get_pins -of_objects [get_cells $name]] {
        set port [get_property $macro_pin lib_pin_name]
        if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $port]} {
            foreach start [get_fanin -to $macro_pin -startpoints_only -flat] {
                if {[get_property $start is_register_clock]} {
                    lappend clock_pins $start
                }
            }
        } elseif {[string match A_DOUT* $port]} {
            foreach end [get_fanout -from $macro_pin -endpoints_only -flat] {
                lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] \
                                           -filter "is_register_clock"]
            }
        }
    }
    if {![llength $clock_pins]} {
        utl::error FLW 953 "No register launches into or captures from $name."
    }
    set ::macro_flops($name) [lsort -unique $clock_pins]
}
global_connect

# ----------------------------------------------------------------------
# Tree kept as built
# ----------------------------------------------------------------------

# Every buffer and inverter of both trees is dont_touch from here on.
# Repair would otherwise resize them, which moved the registers' mean
# arrival by 0.17 ns after the leads had been set.
foreach clock [all_clocks] {
    foreach source [get_full_name [get_property $clock sources]] {
        set frontier [list [[$block findBTerm $source] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set output [output_of $inst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || $output eq "NULL"} {
                        continue
                    }
                    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
                    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])
                        && [$output getNet] ne "NULL"} {
                        $inst setDoNotTouch 1
                        lappend next [$output getNet]
                    }
                }
            }
            set frontier $next
        }
    }
}

# ----------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only
# now. Both test inputs are freed from their case analysis, so that the
# flow also times the shift paths between scan flops and the resets that
# bypass their synchronizers in scan_mode.
set ::clock_tree_built 1
read_sdc $::env(LFVA_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------
# Lead by tap choice
# ----------------------------------------------------------------------

proc flop_arrival {name} {
    set sum 0.0
    foreach clock_pin $::macro_flops($name) {
        set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::macro_flops($name)]}]
}

proc macro_lead {name} {
    set pin [[[ord::get_db_block] findInst $name] findITerm A_CLK]
    return [expr {[flop_arrival $name] - [arrival $pin]}]
}

# A tap must be earlier than the macro's target by up to 0.6 ns, which
# the buffer and the wire to it add. Up to 40 of them, nearest first,
# are each timed on the macro with each buffer size. Of the pairs within
# range the nearest wins, else the one nearest the lead.
proc place_lead {name} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set lead   $::env(LFVA_SRAM_LEAD)
    set buffer $::macro_buffer($name)
    set input  [$buffer findITerm A]
    lassign $::macro_location($name) pin_x pin_y

    if {[$input getNet] ne "NULL"} {
        $input disconnect
        estimate_parasitics -placement
    }
    set target [expr {[flop_arrival $name] - $lead}]
    set candidates {}
    foreach tap $::taps {
        set net [$tap getNet]
        set early [expr {$target - [arrival $tap]}]
        if {[load_count $net] >= $::fanout_limit || $early < 0.0 || $early > 0.6} {
            continue
        }
        lassign [$tap getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        lappend candidates [list $distance $net]
    }
    if {![llength $candidates]} {
        utl::error FLW 954 "No tap of the tree suits $name."
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
        lassign $candidate distance net
        $input connect $net
        foreach master $::buffer_masters {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set error [expr {abs([macro_lead $name] - $lead)}]
            if {$error <= $::env(LFVA_SRAM_LEAD_RANGE)} {
                set cost [expr {0.0002 * $distance + 0.5 * $error}]
            } else {
                set cost [expr {1.0 + $error}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $master]
            }
        }
        $input disconnect
    }
    $buffer swapMaster [lindex $best 2]
    $input connect [lindex $best 1]
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
foreach name $::sram_clock_pins {
    place_lead $name
}
foreach name $::sram_clock_pins {
    $::macro_buffer($name) setDoNotTouch 1
    [[output_of $::macro_buffer($name)] getNet] setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Repair resizes registers, which moves their clock arrivals a little, so
# a lead that left its range is placed again and hold repaired after it.
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set moved 0
foreach name $::sram_clock_pins {
    if {abs([macro_lead $name] - $::env(LFVA_SRAM_LEAD)) > $::env(LFVA_SRAM_LEAD_RANGE)} {
        $::macro_buffer($name) setDoNotTouch 0
        place_lead $name
        $::macro_buffer($name) setDoNotTouch 1
        incr moved
    }
}
if {$moved} {
    repair_timing_helper
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement

foreach name $::sram_clock_pins {
    utl::info FLW 955 [format "%-26s lead %.3f ns late at slow, from %s by %s" $name [macro_lead $name] \
                           [[[$::macro_buffer($name) findITerm A] getNet] getName] \
                           [[$::macro_buffer($name) getMaster] getName]]
}
