# ======================================================================
# reset_tree.tcl  Balanced buffer trees on the bypassed reset nets
# ======================================================================

# In shift mode the reset synchronizers are bypassed, and rst_n and
# s_axi_aresetn must reach every RESET_B pin within one functional core
# period. Repair builds these nets as long chains of fanout buffers, so
# each one gets a balanced tree designed from the placed registers here.

source [file join [file dirname [info script]] db_procs.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Groups hold up to 7 loads, one under the fanout limit of 8, which
# leaves later repairs room on every net of the tree.
set ::reset_fanout 7
set ::reset_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::reset_test_port scan_mode

proc reset_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The net ahead of a run of buffers
proc unbuffered {net} {
    set driver [output_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[lindex [reset_inputs [$driver getInst]] 0] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [output_of $net]
    }
    return $net
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A point moved out of any macro keep-out to its nearest edge, then into
# the core
proc free_spot {x y} {
    foreach box $::reset_keepouts {
        lassign $box x_low y_low x_high y_high
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
            continue
        }
        set moves [list [list [expr {$x_low - $x}] 0] [list [expr {$x_high - $x}] 0] \
                        [list 0 [expr {$y_low - $y}]] [list 0 [expr {$y_high - $y}]]]
        set move [lindex [lsort -integer -index 2 [lmap move $moves {
            list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
        }]] 0]
        set x [expr {$x + [lindex $move 0]}]
        set y [expr {$y + [lindex $move 1]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] \
                 [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

# Nodes {x y pin} cut into count groups of near-equal size, each cut
# across the longer side of the nodes' bounding box
proc partition {nodes count} {
    if {$count <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set low [expr {$count / 2}]
    set cut [expr {[llength $nodes] * $low / $count}]
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                   [partition [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc centre {nodes} {
    set count [expr {double([llength $nodes])}]
    return [list [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / $count)}] \
                 [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / $count)}]]
}

proc add_buffer {name x y} {
    set master [find_master [lindex $::reset_cells 0]]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm X] connect [odb::dbNet_create [ord::get_db_block] ${name}_out]
    lassign [free_spot $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Repeaters on the way from one point to another, x first, one for each
# stage of wire. With start 1 the first stage is left to the driver at
# the start. Returns the net at the end of the way and the repeaters.
proc add_repeaters {label from to feed start} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set across [expr {abs($to_x - $from_x)}]
    set distance [manhattan $from $to]
    set stages [expr {($distance + $::reset_stage_dbu - 1) / $::reset_stage_dbu}]
    set repeaters {}
    for {set stage $start} {$stage < $stages} {incr stage} {
        set along [expr {$distance * $stage / $stages}]
        if {$along <= $across} {
            set x [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $across)}]
        }
        set inst [add_buffer reset_tree_${label}_repeater_[incr ::reset_repeaters($label)] $x $y]
        [$inst findITerm A] connect $feed
        set feed [[$inst findITerm X] getNet]
        lappend repeaters $inst
    }
    return [list $feed $repeaters]
}

# Worst slew at the loads of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

# Star length from a driver to its farthest load, in microns
proc stage_length {driver} {
    lassign [$driver getAvgXY] found x y
    set longest 0
    foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found load_x load_y
            set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
    return [expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc short_name {cell} {
    return [string map {sg13g2_ {}} $cell]
}

# ----------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------

set ::reset_keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::reset_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::reset_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------

# LFVA_RESET_NETS can name the nets. Otherwise every RESET_B pin is
# traced back through buffers to the gate that drives it, which is the
# bypass multiplexer of a synchronizer. Registers without reset have the
# pin on a tie cell, which has no input, and are left out.
set reset_nets {}
if {[info exists ::env(LFVA_RESET_NETS)] && [llength $::env(LFVA_RESET_NETS)]} {
    foreach name $::env(LFVA_RESET_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 963 "Reset net $name is not in the design."
        }
        lappend reset_nets [unbuffered $net]
    }
} else {
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [unbuffered [$pin getNet]]
        if {$net eq "NULL"} {
            continue
        }
        set driver [output_of $net]
        if {$driver ne "NULL" && [llength [reset_inputs [$driver getInst]]]} {
            lappend reset_nets $net
        }
    }
}
set reset_nets [lsort -unique $reset_nets]
if {![llength $reset_nets]} {
    utl::error FLW 963 "No reset net found."
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The slew aim (LFVA_RESET_SLEW) is far below the 0.3 ns that a stage
# could take, because repair judges slower edges on long reset nets open
# to crosstalk and puts buffers of its own in series on them. A stage of
# wire (LFVA_RESET_STAGE) is 400 um long.
set ::reset_slew 0.10
set stage_length 400
if {[info exists ::env(LFVA_RESET_SLEW)]} {
    set ::reset_slew $::env(LFVA_RESET_SLEW)
}
if {[info exists ::env(LFVA_RESET_STAGE)]} {
    set stage_length $::env(LFVA_RESET_STAGE)
}
set ::reset_stage_dbu [expr {round($stage_length * $dbu)}]

set report_lines {}
set summary {}
foreach net $reset_nets {
    set driver [output_of $net]
    if {$driver eq "NULL"} {
        utl::error FLW 964 "Reset net [$net getName] has no driving gate."
    }

    # The reset port behind the driver names the tree.
    set label ""
    foreach input [reset_inputs [$driver getInst]] {
        set source [unbuffered [$input getNet]]
        if {$source eq "NULL"} {
            continue
        }
        foreach bterm [$source getBTerms] {
            if {[$bterm getName] ne $::reset_test_port && $label eq ""} {
                set label [$bterm getName]
            }
        }
    }
    set port [expr {$label ne ""}]
    if {!$port} {
        set label [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    }

    # Buffers on the net and their loads
    set buffers {}
    set loads {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach member $frontier {
            if {[llength [$member getBTerms]]} {
                utl::error FLW 964 "Reset net [$member getName] drives a port."
            }
            foreach iterm [$member getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set frontier $next
    }
    if {[llength $loads] <= $::reset_fanout} {
        utl::info FLW 965 "Reset net [$net getName] of $label has [llength $loads] loads and keeps its buffers."
        continue
    }

    # remove_buffers without instances strips every buffer in the design,
    # so it gets the instances themselves, and the count is checked.
    set names [lmap inst $buffers {$inst getName}]
    set before [llength [$block getInsts]]
    if {[llength $buffers]} {
        remove_buffers [lmap inst $buffers {sta::db_to_sta_inst $inst}]
    }
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [llength $names]} {
        utl::error FLW 966 "Removing the [llength $names] buffers of the $label reset net took $gone instances."
    }
    set net [$driver getNet]
    foreach load $loads {
        if {[$load getNet] ne $net} {
            utl::error FLW 966 "[[$load getInst] getName] left the $label reset net with its buffers."
        }
    }

    # Gates beside the driver stay on its net, ahead of the tree. One of
    # them starts the port reset, whose paths to data pins have the same
    # bound in shift mode and would otherwise wait for the whole tree.
    lassign [$driver getAvgXY] found driver_x driver_y
    set beside {}
    set nodes {}
    set reset_pins {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {[[$load getMTerm] getName] eq "RESET_B"} {
            lappend reset_pins $load
            lappend nodes [list $x $y $load]
        } elseif {[llength $beside] < $::reset_fanout - 1
                  && 4 * [manhattan [list $driver_x $driver_y] [list $x $y]] <= $::reset_stage_dbu} {
            lappend beside $load
        } else {
            lappend nodes [list $x $y $load]
        }
    }

    # Levels from the leaves up. Each level has the fewest groups that the
    # fanout limit allows over the levels still needed, with the fanout
    # spread evenly over them. A branch longer than a stage gets repeaters.
    set ::reset_repeaters($label) 0
    set stages {}
    set level 0
    while {$level == 0 || [llength $nodes] > 1} {
        incr level
        set above 0
        for {set reach 1} {$reach < [llength $nodes]} {set reach [expr {$reach * $::reset_fanout}]} {
            incr above
        }
        for {set fanout 1} {$fanout ** $above < [llength $nodes]} {incr fanout} {}
        set groups [partition $nodes [expr {([llength $nodes] + $fanout - 1) / $fanout}]]

        set next {}
        set buffers {}
        set repeaters {}
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            set inst [add_buffer reset_tree_${label}_${level}_[incr index] $x $y]
            set output [[$inst findITerm X] getNet]
            foreach node $group {
                lassign $node node_x node_y pin
                lassign [add_repeaters $label [list $x $y] [list $node_x $node_y] $output 1] feed added
                $pin disconnect
                $pin connect $feed
                lappend repeaters {*}$added
            }
            lappend buffers $inst
            lappend next [list $x $y [$inst findITerm A]]
        }
        set stages [linsert $stages 0 $level $buffers]
        if {[llength $repeaters]} {
            set stages [linsert $stages 2 "$level repeaters" $repeaters]
        }
        set nodes $next
    }
    set levels $level
    lassign [lindex $nodes 0] top_x top_y top_input

    # The driver is a logic gate and is left as it is, so it drives only a
    # repeater beside it when the top of the tree is more than a quarter
    # stage away.
    if {4 * [manhattan [list $driver_x $driver_y] [list $top_x $top_y]] > $::reset_stage_dbu} {
        lassign [add_repeaters $label [list $driver_x $driver_y] [list $top_x $top_y] $net 0] feed repeaters
        set stages [linsert $stages 0 repeaters $repeaters]
    } else {
        set feed $net
    }
    $top_input connect $feed

    # ------------------------------------------------------------------
    # Sizes
    # ------------------------------------------------------------------

    # Every buffer takes the smallest size with which its stage keeps the
    # slew aim. Sizing runs from the driver down, so each stage sees the
    # input slew of its final parent, and a second pass covers parents
    # that their grown children load more.
    estimate_parasitics -placement
    set largest [lindex $::reset_cells end]
    foreach pass {1 2} {
        foreach {group members} $stages {
            while 1 {
                set slow {}
                foreach inst $members {
                    if {[[$inst getMaster] getName] ne $largest
                        && [net_slew [[$inst findITerm X] getNet]] > $::reset_slew} {
                        lappend slow $inst
                    }
                }
                if {![llength $slow]} {
                    break
                }
                foreach inst $slow {
                    set size [lsearch $::reset_cells [[$inst getMaster] getName]]
                    $inst swapMaster [find_master [lindex $::reset_cells [incr size]]]
                }
                estimate_parasitics -placement
            }
        }
    }

    # Repair resizes and replaces buffers that it did not place itself.
    # On the seed it took the top buffer down to buf_1 and hung buffers of
    # its own in series. The tree's buffers are kept as built, and their
    # nets stay open to repair.
    foreach {group members} $stages {
        foreach inst $members {
            $inst setDoNotTouch 1
        }
    }

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    set created [llength [concat {*}[dict values $stages]]]
    lappend report_lines "Reset tree of $label (net [$net getName])" \
        [format "  %-24s %d" "reset pins" [llength $reset_pins]] \
        [format "  %-24s %d (%d beside the driver)" "other loads" \
             [expr {[llength $loads] - [llength $reset_pins]}] [llength $beside]] \
        [format "  %-24s %d" "buffers removed" [llength $names]] \
        [format "  %-24s %d" "levels" $levels] \
        [format "  %-24s %d" "buffers added" $created] \
        "" \
        [format "  %-12s %7s %6s %8s %7s  %s" stage buffers fanout "wire um" "slew ns" cells]
    set worst_slew [net_slew $net]
    set largest_fanout [load_count $net]
    set longest_wire [stage_length $driver]
    lappend report_lines [format "  %-12s %7d %6d %8.1f %7.3f  %s" driver 1 $largest_fanout \
                              $longest_wire $worst_slew [[[$driver getInst] getMaster] getName]]
    foreach {group members} $stages {
        set fanouts [lmap inst $members {load_count [[$inst findITerm X] getNet]}]
        set wires [lmap inst $members {stage_length [$inst findITerm X]}]
        set slews [lmap inst $members {net_slew [[$inst findITerm X] getNet]}]
        set largest_fanout [tcl::mathfunc::max $largest_fanout {*}$fanouts]
        set longest_wire [tcl::mathfunc::max $longest_wire {*}$wires]
        set worst_slew [tcl::mathfunc::max $worst_slew {*}$slews]
        set sizes [lmap inst $members {short_name [[$inst getMaster] getName]}]
        set mix {}
        foreach cell $::reset_cells {
            set found [llength [lsearch -all -exact $sizes [short_name $cell]]]
            if {$found} {
                lappend mix "$found [short_name $cell]"
            }
        }
        lappend report_lines [format "  %-12s %7d %6d %8.1f %7.3f  %s" $group [llength $members] \
            [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$wires] \
            [tcl::mathfunc::max {*}$slews] [join $mix ", "]]
    }
    lappend report_lines "" \
        [format "  %-24s %d" "largest fanout" $largest_fanout] \
        [format "  %-24s %.1f um" "longest stage wire" $longest_wire] \
        [format "  %-24s %.3f ns" "worst stage slew" $worst_slew]

    # Shift-mode arrival at the reset pins, with the bypass selected for
    # the estimate and the mode set back after it. Clocks are still ideal,
    # so the port's delay grows by the mean clock arrival once the clock
    # tree is built.
    set shift "no shift path"
    if {$port && [llength $reset_pins]} {
        set mode [sta::pin_case_logic_value [sta::find_pin $::reset_test_port]]
        set_case_analysis 1 [get_ports $::reset_test_port]
        set path [lindex [find_timing_paths -path_delay max -from [get_ports $label] \
                              -to [lmap pin $reset_pins {sta::db_to_sta_pin $pin}] -sort_by_slack] 0]
        if {$mode in {0 1}} {
            set_case_analysis $mode [get_ports $::reset_test_port]
        } else {
            unset_case_analysis [get_ports $::reset_test_port]
        }
        if {$path ne ""} {
            set slack [get_property $path slack]
            set shift [format "shift slack %.2f ns" $slack]
            lappend report_lines \
                [format "  %-24s %.3f ns at %s" "shift arrival" [get_property $path arrival] \
                     [get_full_name [get_property $path endpoint]]] \
                [format "  %-24s %.3f ns (bound less recovery)" "shift required" [get_property $path required]] \
                [format "  %-24s %.3f ns (ideal clocks)" "shift slack" $slack]
        }
    }
    if {$shift eq "no shift path"} {
        utl::warn FLW 968 "No shift-mode path from a port to the reset pins of $label was found."
    }
    lappend report_lines ""
    lappend summary "$label [llength $reset_pins] pins, $levels levels, $created buffers, $shift"
}

set report [open [file join $::env(REPORTS_DIR) reset_tree.rpt] w]
puts -nonewline $report [join $report_lines \n]
close $report
utl::info FLW 967 "Reset trees: [join $summary {; }]."
