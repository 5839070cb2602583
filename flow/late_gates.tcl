# ======================================================================
# late_gates.tcl  Late gated branches moved to earlier taps
# ======================================================================

# The tree builder balances a clock gate's CLK pin like a register's, so
# the registers behind a gate come in late by the gate's delay and its
# own subtree. A gate whose registers arrive later than the clock's mean
# register arrival by more than LFVA_LATE_GATE_MARGIN is taken off its
# net and fed from an earlier tap of the ungated tree through a short
# chain of its own. The builder fills its nets to the fanout limit, so a
# tap as it is never has a free slot at the arrival needed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register clock pins below a net, through buffers and inverters
proc branch_sinks {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
                set output [output_of $inst]
                if {$cell ne "" && $output ne "NULL" && [$output getNet] ne "NULL"
                    && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    lappend next [$output getNet]
                    continue
                }
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne "" && [get_property $pin is_register_clock]} {
                    lappend sinks $pin
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc gate_excess {gate} {
    return [expr {[mean_arrival $::gate_sinks($gate)] - $::clock_mean}]
}

proc gate_slew {gate} {
    set slew [get_property [get_pins "[$gate getName]/CLK"] slew_max]
    foreach stage $::gate_chain($gate) {
        set slew [expr {max($slew, [get_property [get_pins "[$stage getName]/A"] slew_max])}]
    }
    return $slew
}

proc clear_gate_chain {gate} {
    disconnect_input [$gate findITerm CLK]
    remove_chain $::gate_chain($gate)
    set ::gate_chain($gate) {}
}

proc build_gate_chain {gate net tap_x tap_y stages master} {
    set suffix [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    lassign [$gate getLocation] end_x end_y
    lassign [clock_chain late_gate_buffer_$suffix late_gate_net_$suffix $net $tap_x $tap_y \
                 $end_x $end_y $stages $master] chain driver
    set ::gate_chain($gate) $chain
    connect_input [$gate findITerm CLK] $driver
}

proc gate_cost {gate distance stages} {
    set error [expr {abs([gate_excess $gate])}]
    set stage_length [expr {$distance / double($stages)}]
    if {[gate_slew $gate] <= $::env(LFVA_SRAM_TAP_SLEW) && $stage_length <= $::env(LFVA_SRAM_STAGE_LENGTH)} {
        return [list [expr {$stages + 0.0002 * $distance + 40.0 * $error}] $error]
    }
    return [list [expr {1000.0 + $error}] $error]
}

# ----------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------

estimate_parasitics -placement
set clock_pins {}
foreach pin [all_registers -clock [get_clocks $::env(LFVA_LATE_GATE_CLOCK)] -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        lappend clock_pins $pin
    }
}
set ::clock_mean [mean_arrival $clock_pins]

set late_gates {}
foreach inst [$block getInsts] {
    if {![string match $::env(LFVA_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[output_of $inst] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
        continue
    }
    set sinks [branch_sinks $gated_net]
    if {![llength $sinks]} {
        continue
    }
    set ::gate_sinks($inst) $sinks
    set ::gate_chain($inst) {}
    set excess [gate_excess $inst]
    utl::info FLW 1020 [format "%-40s %4d registers, %+.3f ns against the mean %.3f ns" \
                           [$inst getName] [llength $sinks] $excess $::clock_mean]
    if {$excess > $::env(LFVA_LATE_GATE_MARGIN)} {
        lappend late_gates [list $excess $inst $clock_net]
    }
}

# ----------------------------------------------------------------------
# Chains from earlier taps
# ----------------------------------------------------------------------

# The latest gate goes first. Taps with a free slot that are early enough
# for a chain, the nearest 12, each with one or two stages of each size.
set ::gate_chain_masters [lmap cell $::env(LFVA_LATE_GATE_BUFFERS) { find_master $cell }]
foreach item [lsort -real -decreasing -index 0 $late_gates] {
    lassign $item excess gate old_net
    set clock_pin [get_pins "[$gate getName]/CLK"]
    set target [expr {[get_property $clock_pin arrival_max_rise] - $excess}]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y

    set candidates {}
    foreach tap $::taps {
        set net [$tap getNet]
        if {$net eq "NULL" || $net eq $old_net || [load_count $net] >= $::fanout_limit} {
            continue
        }
        set early [expr {$target - [arrival $tap]}]
        if {$early < 0.05 || $early > 0.6} {
            continue
        }
        lassign [$tap getAvgXY] found x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        lappend candidates [list $distance $net $x $y]
    }

    set best [list $excess $old_net "" 0 0 0 [expr {1000.0 + $excess}]]
    disconnect_input [$gate findITerm CLK]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
        lassign $candidate distance net x y
        for {set stages 1} {$stages <= 2} {incr stages} {
            foreach master $::gate_chain_masters {
                build_gate_chain $gate $net $x $y $stages $master
                estimate_parasitics -placement
                lassign [gate_cost $gate $distance $stages] cost error
                if {$cost < [lindex $best 6]} {
                    set best [list $error $net $master $stages $x $y $cost]
                }
                clear_gate_chain $gate
            }
        }
    }

    lassign $best error net master stages x y cost
    if {$stages == 0 || $cost >= 1000.0 || $error >= $excess} {
        connect_input [$gate findITerm CLK] $old_net
        estimate_parasitics -placement
        utl::info FLW 1021 [format "%s stays on %s: no chain brings it nearer the mean." \
                               [$gate getName] [$old_net getName]]
        continue
    }
    build_gate_chain $gate $net $x $y $stages $master
    foreach stage $::gate_chain($gate) {
        $stage setDoNotTouch 1
        [[output_of $stage] getNet] setDoNotTouch 1
    }
    estimate_parasitics -placement
    utl::info FLW 1022 [format "%s from %s through %d x %s: %+.3f ns against the mean, was %+.3f ns" \
                           [$gate getName] [$net getName] $stages [$master getName] \
                           [gate_excess $gate] $excess]
}
