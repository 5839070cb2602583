# ======================================================================
# cts_post.tcl  SRAM clock lead, port budgets and repair
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::fanout_limit 8

source [file join [file dirname [info script]] db_procs.tcl]

# Late arrival of the rising edge, which the slow corner sets
proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Taps of the ungated tree
# ----------------------------------------------------------------------

# Every buffer or inverter output below the clock port, down to the clock
# gates, whose clock is in phase with the port is a tap with the macros'
# own ungated clock: those behind an even number of inverters.
set ::taps {}
set frontier [list [list [$block findNet $::sram_clock_net] 0]]
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
            if {$cell eq ""} {
                continue
            }
            if {[get_property $cell is_buffer]} {
                set phase $inverted
            } elseif {[get_property $cell is_inverter]} {
                set phase [expr {!$inverted}]
            } else {
                continue
            }
            set output [output_of $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                if {!$phase} {
                    lappend ::taps $output
                }
                lappend next [list [$output getNet] $phase]
            }
        }
    }
    set frontier $next
}
# The macros also get a branch of their own: a buffer next to the tree's
# root on the clock port's net, whose output is a tap that no register
# delays. A macro far from the pin hangs on it through a chain when the
# tree has no tap early enough there. The port's net keeps two loads.
set port_net [$block findNet $::sram_clock_net]
set root_load ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_load $iterm
    }
}
if {$root_load eq ""} {
    utl::error FLW 957 "The clock port's net $::sram_clock_net drives no tree."
}
set root_master [find_master $::env(LFVA_SRAM_ROOT_BUFFER)]
set ::sram_root [odb::dbInst_create $block $root_master sram_clock_root]
set root_net [odb::dbNet_create $block sram_clock_root_net]
$root_net setSigType CLOCK
[$::sram_root findITerm A] connect $port_net
[output_of $::sram_root] connect $root_net
lassign [[$root_load getInst] getLocation] root_x root_y
$::sram_root setLocation $root_x [expr {$root_y + [$root_master getHeight]}]
$::sram_root setPlacementStatus PLACED
lappend ::taps [output_of $::sram_root]

# Delay at the tree's root
#
# An early tree leaves the far macros no chain from the macros' branch
# that reaches their lead within the slew and stage length. A delay
# between the port's net and the tree's first buffer moves every
# register later and leaves the macros' branch where it is.
if {[info exists ::env(LFVA_TREE_ROOT_DELAY)] && $::env(LFVA_TREE_ROOT_DELAY) ne ""} {
    set driver $port_net
    set index 0
    foreach cell $::env(LFVA_TREE_ROOT_DELAY) {
        incr index
        set master [find_master $cell]
        set stage [odb::dbInst_create $block $master clock_root_delay_$index]
        set net [odb::dbNet_create $block clock_root_delay_net_$index]
        $net setSigType CLOCK
        [$stage findITerm A] connect $driver
        [output_of $stage] connect $net
        $stage setLocation $root_x [expr {$root_y - $index * [$master getHeight]}]
        $stage setPlacementStatus PLACED
        set driver $net
    }
    $root_load disconnect
    $root_load connect $driver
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

# Every buffer and inverter of both trees, behind the clock gates too, is
# dont_touch from here on.
# Repair would otherwise resize them, which moved the registers' mean
# arrival by 0.17 ns after the leads had been set.
foreach net [clock_tree_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_tree_cell $iterm] in {buffer inverter}} {
            [$iterm getInst] setDoNotTouch 1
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

# A tap of the tree serves as it is when it is earlier than the macro's
# target by up to 0.6 ns, which the macro's buffer and the wire to it add.
# Up to 40 of them, nearest first, are each timed on the macro with each
# buffer size. Of the pairs within range the nearest wins.
#
# A flatter tree can leave no tap in that window near a macro: the taps
# close by are too early, or those late enough are too far. The lead is
# then built: a chain of one to six buffers from an earlier tap, spread
# evenly along the way to the macro's buffer, adds the delay that is
# missing and carries the clock across the distance. The chain's stages
# are buffers of the tree's own kind, so the lead scales between the
# corners as the tree does. Chains are timed from the 8 nearest taps that
# are early by up to 1.6 ns and from the 4 earliest taps, wherever they
# lie, with one to six stages of each stage size; the fewest stages win,
# then the lead nearest its target and the nearest tap.
# Takes an input off its net, also off the macros' own branch, which is
# dont_touch.
proc disconnect_input {input} {
    set net [$input getNet]
    if {$net eq "NULL"} {
        return
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $input disconnect
    $net setDoNotTouch $kept
}

proc connect_input {input net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $input connect $net
    $net setDoNotTouch $kept
}

# Takes the stages of a chain out with their nets
proc remove_chain {stages} {
    foreach stage $stages {
        disconnect_input [$stage findITerm A]
    }
    foreach stage $stages {
        set net [[output_of $stage] getNet]
        odb::dbInst_destroy $stage
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

proc clear_lead {name} {
    disconnect_input [$::macro_buffer($name) findITerm A]
    remove_chain $::lead_chain($name)
    set ::lead_chain($name) {}
}

proc lead_error {name} {
    return [expr {abs([macro_lead $name] - $::env(LFVA_SRAM_LEAD))}]
}

# Largest slew at the inputs of the macro's buffer and its chain, at slow
proc lead_slew {name} {
    set slew 0.0
    foreach inst [concat $::lead_chain($name) [list $::macro_buffer($name)]] {
        set pin_slew [get_property [get_pins "[$inst getName]/A"] slew_max]
        set slew [expr {max($slew, $pin_slew)}]
    }
    return $slew
}

proc lead_cost {name distance stages} {
    set error [lead_error $name]
    set stage_length [expr {$distance / ($stages + 1.0)}]
    if {$error <= $::env(LFVA_SRAM_LEAD_RANGE) && [lead_slew $name] <= $::env(LFVA_SRAM_TAP_SLEW)
        && $stage_length <= $::env(LFVA_SRAM_STAGE_LENGTH)} {
        return [expr {$stages + 0.0002 * $distance + 4.0 * $error}]
    }
    return [expr {100.0 + $error}]
}

proc tap_candidates {name low high} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::macro_location($name) pin_x pin_y
    set target [expr {[flop_arrival $name] - $::env(LFVA_SRAM_LEAD)}]
    set candidates {}
    foreach tap $::taps {
        set net [$tap getNet]
        set early [expr {$target - [arrival $tap]}]
        if {[load_count $net] >= $::fanout_limit || $early < $low || $early > $high} {
            continue
        }
        lassign [$tap getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        lappend candidates [list $distance $net $x $y $early]
    }
    return [lsort -real -index 0 $candidates]
}

# The nearest taps and the earliest, each once
proc chain_candidates {name} {
    set all [tap_candidates $name 0.0 1.6]
    set chosen [lrange $all 0 7]
    foreach candidate [lrange [lsort -real -decreasing -index 4 $all] 0 3] {
        if {$candidate ni $chosen} {
            lappend chosen $candidate
        }
    }
    return $chosen
}

# A chain of the given length and stage cell from a tap net towards an end
# point: its first stage next to the tap, the others spread evenly towards
# the end, so that each drives an equal part of the way. Gives the stages
# and the chain's last net.
proc clock_chain {cell_prefix net_prefix net tap_x tap_y end_x end_y stages master} {
    set block  [ord::get_db_block]
    set stages_built {}
    set driver $net
    for {set i 1} {$i <= $stages} {incr i} {
        set stage [odb::dbInst_create $block $master ${cell_prefix}_$i]
        set x [expr {round($tap_x + ($end_x - $tap_x) * ($i - 1) / double($stages))}]
        set y [expr {round($tap_y + ($end_y - $tap_y) * ($i - 1) / double($stages))}]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        connect_input [$stage findITerm A] $driver
        set driver [odb::dbNet_create $block ${net_prefix}_$i]
        $driver setSigType CLOCK
        [output_of $stage] connect $driver
        lappend stages_built $stage
    }
    return [list $stages_built $driver]
}

# The chain from the tap net to the macro's buffer
proc build_chain {name net tap_x tap_y stages master} {
    set buffer $::macro_buffer($name)
    set suffix [string map {. _} [regsub {\.u_macro$} $name {}]]
    lassign [$buffer getLocation] end_x end_y
    lassign [clock_chain sram_clock_lead_$suffix sram_clock_lead_net_$suffix $net $tap_x $tap_y \
                 $end_x $end_y $stages $master] chain driver
    set ::lead_chain($name) $chain
    connect_input [$buffer findITerm A] $driver
}

proc place_lead {name} {
    set buffer $::macro_buffer($name)
    set input  [$buffer findITerm A]
    clear_lead $name
    estimate_parasitics -placement

    # A tap as it is
    set best ""
    foreach candidate [lrange [tap_candidates $name 0.0 0.6] 0 39] {
        lassign $candidate distance net
        connect_input $input $net
        foreach master $::buffer_masters {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set cost [lead_cost $name $distance 0]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $master 0 "" 0 0]
            }
        }
        disconnect_input $input
    }

    # A chain from an earlier tap, where no tap serves as it is
    if {$best eq "" || [lindex $best 0] >= 100.0} {
        foreach candidate [chain_candidates $name] {
            lassign $candidate distance net x y
            for {set stages 1} {$stages <= 6} {incr stages} {
                foreach stage_master $::chain_masters {
                    foreach master [lrange $::buffer_masters 0 1] {
                        $buffer swapMaster $master
                        build_chain $name $net $x $y $stages $stage_master
                        estimate_parasitics -placement
                        set cost [lead_cost $name $distance $stages]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $net $master $stages $stage_master $x $y]
                        }
                        clear_lead $name
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 954 "No tap of the tree is early enough for $name."
    }

    lassign $best cost net master stages stage_master x y
    $buffer swapMaster $master
    if {$stages} {
        build_chain $name $net $x $y $stages $stage_master
    } else {
        connect_input $input $net
    }
    estimate_parasitics -placement
    if {$cost >= 100.0} {
        utl::warn FLW 956 [format "%s: no tap or chain reaches the lead within the slew, best %.3f ns, slew %.3f ns." \
                               $name [macro_lead $name] [lead_slew $name]]
    }
}

proc keep_lead {name flag} {
    $::macro_buffer($name) setDoNotTouch $flag
    [[output_of $::macro_buffer($name)] getNet] setDoNotTouch $flag
    foreach stage $::lead_chain($name) {
        $stage setDoNotTouch $flag
        [[output_of $stage] getNet] setDoNotTouch $flag
    }
}

set ::chain_masters [lmap cell $::env(LFVA_SRAM_CHAIN_BUFFERS) { find_master $cell }]
foreach name $::sram_clock_pins {
    set ::lead_chain($name) {}
}

# Early leaves are delayed before the leads are placed, so that each lead
# is placed against the registers' arrivals as they stay.
if {[info exists ::env(LFVA_EARLY_LEAVES)] && $::env(LFVA_EARLY_LEAVES)} {
    source [file join [file dirname [info script]] early_leaves.tcl]
}

detailed_placement
estimate_parasitics -placement
foreach name $::sram_clock_pins {
    place_lead $name
}
foreach name $::sram_clock_pins {
    keep_lead $name 1
}
$::sram_root setDoNotTouch 1
[[output_of $::sram_root] getNet] setDoNotTouch 1

# Late gated branches
if {[info exists ::env(LFVA_LATE_GATES)] && $::env(LFVA_LATE_GATES)} {
    source [file join [file dirname [info script]] late_gates.tcl]
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Repair resizes registers, and legalizing moves the macros' buffers and
# chains, which moves the lead a little, so a lead that left the middle
# half of its range is placed again and hold repaired after it.
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set moved 0
foreach name $::sram_clock_pins {
    if {abs([macro_lead $name] - $::env(LFVA_SRAM_LEAD)) > 0.5 * $::env(LFVA_SRAM_LEAD_RANGE)} {
        keep_lead $name 0
        place_lead $name
        keep_lead $name 1
        incr moved
    }
}
if {$moved} {
    repair_timing_helper
    detailed_placement
}
# The macros' own branch goes again if no macro took it.
set root_net [[output_of $::sram_root] getNet]
if {[load_count $root_net] == 0} {
    $::sram_root setDoNotTouch 0
    $root_net setDoNotTouch 0
    odb::dbInst_destroy $::sram_root
    odb::dbNet_destroy $root_net
    utl::info FLW 958 "No macro took the branch of its own; it is removed."
}
check_placement -verbose
estimate_parasitics -placement

foreach name $::sram_clock_pins {
    set source [[[$::macro_buffer($name) findITerm A] getNet] getName]
    if {[llength $::lead_chain($name)]} {
        set source "[[[[lindex $::lead_chain($name) 0] findITerm A] getNet] getName] through\
                    [llength $::lead_chain($name)] x [[[lindex $::lead_chain($name) 0] getMaster] getName]"
    }
    utl::info FLW 955 [format "%-26s lead %.3f ns late at slow, from %s by %s, input slew %.3f ns" $name \
                           [macro_lead $name] $source [[$::macro_buffer($name) getMaster] getName] [lead_slew $name]]
}

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

if {[info exists ::env(LFVA_TRUNK_SPACING)] && $::env(LFVA_TRUNK_SPACING) ne ""} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}
