# ======================================================================
# eco1.tcl  Solid fill mode added to the routed release 1.1 block
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_start.odb 5_eco1_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ECO_MAP)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix eco1_
set report [open $::env(ECO_REPORT_DIR)/eco1.rpt w]

# ----------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------

set start_names [dict create]
set start_places [dict create]
set fillers {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    dict set start_places [$inst getName] [$inst getLocation]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Pins of every signal net, to find the nets that an edit touched
proc start_net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set start_pins [start_net_pins]

# Only the filler cells make room, so the start cells are fixed until the
# end, when they get their own status back.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus FIRM
    }
}

global_route -start_incremental

set scan_twins 1
source [file join [file dirname [info script]] eco1_cells.tcl]
say "start: [dict size $start_names] instances, [llength $fillers] filler cells"

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------

# Where a port of the patch lies in the start database
proc target_xy {port} {
    lassign [dict get $::eco_map $port] kind name
    switch $kind {
        d       { return [register_xy $name] }
        q       { return [register_xy $name] }
        port    { return [net_xy [[$::block findBTerm $name] getNet]] }
        default { return {} }
    }
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The nets of a buffer tree that carry the given net's value: up through
# buffers and inverters to the tree's root, then down through both,
# keeping the nets of the same polarity
proc tree_nets {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    set nets {}
    set queue [list [list $net $parity]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current level
        if {$level == 0} {
            lappend nets $current
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                set next $level
            } elseif {[is_inverter $inst]} {
                set next [expr {1 - $level}]
            } else {
                continue
            }
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend queue [list $out $next]
            }
        }
    }
    return $nets
}

# The root net of a clock: the port's net, or a clock gate's output
proc clock_root {name} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    set gate [$::block findInst $name]
    if {$gate eq "NULL"} {
        utl::error FLW 989 "No clock or gate $name."
    }
    return [[$gate findITerm GCLK] getNet]
}

proc is_sink {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    return [expr {[$iterm isInputSignal] && ![string match sg13g2_buf_* $cell]}]
}

# Nets one level above the leaves: every load is a buffer, and one of
# them drives sinks.
proc leaf_parents {root} {
    set parents {}
    foreach net [tree_nets $root] {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] || [llength [$net getBTerms]] || [$net isDoNotTouch]
            || [string match sram_clock* [$net getName]]} {
            continue
        }
        set feeds_leaf 0
        set all_buffers 1
        foreach iterm $loads {
            if {![is_buffer [$iterm getInst]]} {
                set all_buffers 0
                break
            }
            foreach sink [[output_net [$iterm getInst]] getITerms] {
                if {[is_sink $sink]} {
                    set feeds_leaf 1
                }
            }
        }
        if {$all_buffers && $feeds_leaf} {
            lappend parents $net
        }
    }
    return $parents
}

proc is_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

# A tree node takes at most one new load, next to it.
set taken [dict create]
proc nearest_node {nets xy} {
    set best {}
    set best_distance inf
    foreach net $nets {
        if {[dict exists $::taken $net] || [load_count $net] >= 8} {
            continue
        }
        set gap [distance $xy [net_xy $net]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# The clock plan: every group of new flops of one clock and one anchor
# takes one new leaf for each eight flops, and every new gate drives its
# flops itself. Each leaf or gate hangs on a tree node one level above the
# leaves that has room and takes no other new load, next to the node's
# load nearest the group, so that its stub is short and the node's other
# flops keep their arrival. The group starts next to its node.
proc node_spot {net xy} {
    set best {}
    set best_distance inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set spot [pin_xy $iterm]
        if {[distance $spot $xy] < $best_distance} {
            set best $spot
            set best_distance [distance $spot $xy]
        }
    }
    return $best
}

proc gate_sinks {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

set clock_plan {}
dict for {port pins} $mapped {
    lassign [dict get $eco_map $port] kind tree
    if {$kind ne "clock"} {
        continue
    }
    set parents [leaf_parents [clock_root $tree]]
    set by_anchor [dict create]
    foreach pair $pins {
        set inst [lindex $pair 0]
        dict lappend by_anchor [dict get $anchor_names [$inst getName]] $inst
    }
    dict for {anchor insts} $by_anchor {
        set origin [register_xy $anchor]
        set flops {}
        set gates {}
        foreach inst $insts {
            if {[is_gate $inst]} {
                lappend gates $inst
            } else {
                lappend flops $inst
            }
        }
        set units {}
        foreach gate $gates {
            lappend units [list gate $gate [gate_sinks $gate]]
        }
        set count [expr {([llength $flops] + 7) / 8}]
        if {$count > 0} {
            set size [expr {int(ceil([llength $flops] / double($count)))}]
            for {set first 0} {$first < [llength $flops]} {incr first $size} {
                lappend units [list leaf {} [lrange $flops $first [expr {$first + $size - 1}]]]
            }
        }
        foreach unit $units {
            lassign $unit what gate sinks
            set node [nearest_node $parents $origin]
            if {$node eq ""} {
                utl::error FLW 994 "No node of $tree can take a new $what for $anchor."
            }
            dict set taken $node 1
            set spot [node_spot $node $origin]
            lappend clock_plan [list $tree $node $spot $what $gate $sinks]
            foreach inst [concat $gate $sinks] {
                dict set anchors [$inst getName] $spot
            }
            say [format "clock: %s with %d flops of %s (%s) on %s, %.0f um from the anchor" \
                     $what [llength $sinks] $tree $anchor [$node getName] \
                     [expr {[distance $origin $spot] / double($dbu)}]]
        }
    }
}

# Registers and gates sit at their anchor, and the other cells at the
# mean of the pins that they connect to, found over a few rounds.
set place [dict create]
set port_places [dict create]
dict for {port pins} $mapped {
    set xy [target_xy $port]
    if {[llength $xy]} {
        foreach pair $pins {
            dict lappend port_places [[lindex $pair 0] getName] $xy
        }
    }
}
dict for {name xy} $anchors {
    dict set place $name $xy
}

for {set round 0} {$round < 30} {incr round} {
    dict for {name inst} $new_insts {
        if {[dict exists $anchors $name]} {
            continue
        }
        set points {}
        if {[dict exists $port_places $name]} {
            set points [dict get $port_places $name]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set othername [[$other getInst] getName]
                if {$othername eq $name} {
                    continue
                }
                if {[dict exists $new_insts $othername]} {
                    if {[dict exists $place $othername]} {
                        lappend points [dict get $place $othername]
                    }
                } else {
                    lappend points [pin_xy $other]
                }
            }
        }
        if {[llength $points]} {
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            dict set place $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

proc put {inst xy} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

dict for {name inst} $new_insts {
    if {![dict exists $place $name]} {
        utl::error FLW 985 "No place found for $name."
    }
    put $inst [dict get $place $name]
}

proc inst_xy {inst} {
    return [dict get $::place [$inst getName]]
}

# ----------------------------------------------------------------------
# Joining the start database
# ----------------------------------------------------------------------

# Loads in groups of at most eight: loads within reach of each other
# form a cluster, and a cluster is cut along its longer side into groups
# of nearly equal size.
proc groups {loads reach} {
    set left $loads
    set result {}
    while {[llength $left]} {
        set cluster [list [lindex $left 0]]
        set left [lrange $left 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set rest {}
            foreach load $left {
                set near 0
                foreach member $cluster {
                    if {[distance [lindex $member 2] [lindex $load 2]] <= $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    lappend cluster $load
                    set grown 1
                } else {
                    lappend rest $load
                }
            }
            set left $rest
        }
        set xs [lmap load $cluster {lindex $load 2 0}]
        set ys [lmap load $cluster {lindex $load 2 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex $a 2 $axis] - [lindex $b 2 $axis]}
        }} $axis] $cluster]
        set count [expr {([llength $sorted] + 7) / 8}]
        set size  [expr {int(ceil([llength $sorted] / double($count)))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            lappend result [lrange $sorted $first [expr {$first + $size - 1}]]
        }
    }
    return $result
}

proc centre {group} {
    set xs [lmap load $group {lindex $load 2 0}]
    set ys [lmap load $group {lindex $load 2 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set added_buffers 0
proc new_buffer {cell input xy kind} {
    set name $::prefix${kind}_[incr ::added_buffers]
    set inst [odb::dbInst_create $::block [master $cell] $name]
    dict set ::new_insts $name $inst
    dict set ::place $name $xy
    put $inst $xy
    set out [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $out
    return $out
}

# A leaf net of a tree drives at least one cell that is not a buffer.
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![is_inverter [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Joins new loads to a leaf net of the tree, directly where one with room
# lies within reach, and through a new buffer otherwise. Nets nearer the
# root are used only for a buffer, and only where no leaf net has room, so
# that the start's trunks keep their loads.
proc join_tree {nets loads kind} {
    set free {}
    foreach net $nets {
        if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set room [expr {8 - [load_count $net]}]
        set xy [net_xy $net]
        if {![llength $xy]} {
            set xy [pin_xy [driver_of $net]]
        }
        if {$room > 0} {
            lappend free [list $net $room $xy [expr {[llength $nets] == 1 || [is_leaf_net $net]}]]
        }
    }
    if {![llength $free]} {
        utl::error FLW 986 "No net of the tree of $kind has room for a load."
    }
    foreach group [groups $loads [expr {150 * $::dbu}]] {
        set xy [centre $group]
        set direct {}
        set direct_distance inf
        set best {}
        set best_rank {}
        set index 0
        foreach entry $free {
            lassign $entry net room netxy leaf
            set gap [distance $xy $netxy]
            if {$leaf && $room >= [llength $group] && $gap < $direct_distance} {
                set direct $index
                set direct_distance $gap
            }
            set rank [list [expr {1 - $leaf}] $gap]
            if {$room > 0 && ($best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
                              ([lindex $rank 0] == [lindex $best_rank 0] && $gap < [lindex $best_rank 1]))} {
                set best $index
                set best_rank $rank
            }
            incr index
        }
        if {$direct ne "" && $direct_distance <= 300.0 * $::dbu} {
            set target [lindex $free $direct 0]
            lset free $direct 1 [expr {[lindex $free $direct 1] - [llength $group]}]
        } else {
            if {$best eq ""} {
                utl::error FLW 987 "No net of the tree of $kind has room for a buffer."
            }
            set target [new_buffer sg13g2_buf_2 [lindex $free $best 0] $xy $kind]
            lset free $best 1 [expr {[lindex $free $best 1] - 1}]
        }
        foreach load $group {
            lassign $load inst pin
            [$inst findITerm $pin] connect $target
        }
    }
}

proc load_list {pairs} {
    return [lmap pair $pairs {list {*}$pair [inst_xy [lindex $pair 0]]}]
}

# Data, resets and test inputs
set clock_ports [dict create]
dict for {port pins} $mapped {
    lassign [dict get $eco_map $port] kind name
    switch $kind {
        clock {
            dict lappend clock_ports $name {*}$pins
            continue
        }
        d {
            if {[string match next_* $port]} {
                continue
            }
            set root [dict get $old_next $name]
        }
        q {
            set root [[[register $name] findITerm Q] getNet]
        }
        port {
            set root [[$block findBTerm $name] getNet]
        }
        reset {
            set root [[[register $name] findITerm RESET_B] getNet]
        }
    }
    if {$root eq "NULL"} {
        utl::error FLW 988 "No net behind port $port ($kind $name)."
    }
    if {$name eq "scan_en"} {
        set scan_en_root $root
    }
    join_tree [tree_nets $root] [load_list $pins] [string map {[ _ ] _} $port]
}

# Scan enables of the new flops
set scan_loads {}
dict for {name inst} $new_insts {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        lappend scan_loads [list $inst SCE]
    }
}
join_tree [tree_nets [[$block findBTerm scan_en] getNet]] [load_list $scan_loads] scan_en

# A tie net of the patch gets one tie cell for each group of its loads.
dict for {net dbnet} $internal {
    set driver [driver_of $dbnet]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    set first 1
    foreach group [groups [load_list $loads] [expr {100 * $dbu}]] {
        if {$first} {
            set target $dbnet
            put [$driver getInst] [centre $group]
            dict set place [[$driver getInst] getName] [centre $group]
            set first 0
        } else {
            set name ${prefix}tie_[incr added_buffers]
            set inst [odb::dbInst_create $block [master $cell] $name]
            dict set new_insts $name $inst
            put $inst [centre $group]
            dict set place $name [centre $group]
            set target [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [[$driver getMTerm] getName]] connect $target
        }
        foreach load $group {
            lassign $load inst pin
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $target
        }
    }
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set leaf_count 0
foreach entry $clock_plan {
    lassign $entry tree node spot what gate sinks
    if {$what eq "gate"} {
        [$gate findITerm CLK] connect $node
        say "clock: gate [$gate getName] on [$node getName], [llength $sinks] flops"
        continue
    }
    set leaf [new_buffer sg13g2_buf_2 $node $spot clkbuf_leaf]
    incr leaf_count
    foreach inst $sinks {
        [$inst findITerm CLK] connect $leaf
    }
    say "clock: [[[driver_of $leaf] getInst] getName] on [$node getName], [llength $sinks] flops"
}
say "clock: $leaf_count new leaf buffers"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through buffers and gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The new flops of one domain and one anchor form a segment, which goes
# into the chain just ahead of the nearest start flop of that domain.
set segments [dict create]
dict for {name inst} $new_insts {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        utl::error FLW 991 "Flop $name has no clock port."
    }
    set anchor [lindex [split [dict get $anchor_names $name] .] 0]
    dict lappend segments "$domain $anchor" $inst
}

set start_flops {}
dict for {name inst} $registers {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
        lappend start_flops $inst
    }
}

dict for {key flops} $segments {
    lassign $key domain anchor
    set xs [lmap flop $flops {lindex [inst_xy $flop] 0}]
    set ys [lmap flop $flops {lindex [inst_xy $flop] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    # The nearest start flop of the domain that is not a synchronizer
    set best {}
    set best_distance inf
    foreach flop $start_flops {
        if {[string match *sync* [$flop getName]] || [string match *_reset.* [$flop getName]]} {
            continue
        }
        set gap [distance $middle [pin_xy [$flop findITerm CLK]]]
        if {$gap < $best_distance && [clock_domain [$flop findITerm CLK]] eq $domain} {
            set best $flop
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 992 "No start flop of $domain to splice the chain into."
    }

    # Nearest neighbour order, ending next to the start flop
    set order {}
    set left $flops
    set here [pin_xy [$best findITerm CLK]]
    while {[llength $left]} {
        set pick 0
        set pick_distance inf
        for {set i 0} {$i < [llength $left]} {incr i} {
            set gap [distance $here [inst_xy [lindex $left $i]]]
            if {$gap < $pick_distance} {
                set pick $i
                set pick_distance $gap
            }
        }
        set flop [lindex $left $pick]
        set order [linsert $order 0 $flop]
        set here [inst_xy $flop]
        set left [lreplace $left $pick $pick]
    }

    set scan_pin [$best findITerm SCD]
    set incoming [$scan_pin getNet]
    $scan_pin disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $incoming
        set incoming [[$flop findITerm Q] getNet]
    }
    $scan_pin connect $incoming
    say "scan: [llength $order] flops of $domain ($anchor) ahead of [$best getName]"
}

# ----------------------------------------------------------------------
# Legal places and supplies
# ----------------------------------------------------------------------

detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
check_placement
say "placement: [dict size $new_insts] new cells placed, $moved start cells moved"
global_connect

# Nets whose pins changed lose their wires and are routed again.
proc touched_nets {before} {
    set touched {}
    dict for {name pins} [start_net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
            lappend touched $name
        }
    }
    return $touched
}

# A touched net that only gained pins keeps its wire, which is taken off
# the net while the global router updates its route and put back after,
# so that the detailed router only adds the new branches. The wires of
# the start's clock and signal nets then stay where they were, and so
# does the coupling between them. A net that lost a pin is routed again.
proc reroute {before} {
    set kept {}
    set routed 0
    set after [start_net_pins]
    foreach name [touched_nets $before] {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set lost 0
        foreach pin [dict get $before $name] {
            if {$pin ni [dict get $after $name]} {
                set lost 1
                break
            }
        }
        if {$lost} {
            odb::dbWire_destroy $wire
            incr routed
        } else {
            $wire detach
            lappend kept [list $net $wire]
        }
    }
    global_route -end_incremental
    foreach entry $kept {
        lassign $entry net wire
        set stale [$net getWire]
        if {$stale ne "NULL"} {
            odb::dbWire_destroy $stale
        }
        $wire attach $net
    }
    return [list $routed [llength $kept]]
}

set touched_start [touched_nets $start_pins]
lassign [reroute $start_pins] routed kept
say "routing: [llength $touched_start] start nets touched by the patch, $routed routed again, $kept keep their wires"

# ----------------------------------------------------------------------
# Repair of the new cells and the nets that they touch
# ----------------------------------------------------------------------

# Start cells keep their sizes, start nets that the patch did not touch
# keep their wires, and no clock net changes.
set held {}
proc hold_start {touched} {
    set ::held {}
    set keep [dict create]
    foreach name $touched {
        dict set keep $name 1
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_names [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {([dict exists $::start_nets $name] && ![dict exists $keep $name]) || [$net getSigType] eq "CLOCK"} {
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend ::held $net
            }
        }
    }
}

proc release_start {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
    set ::held {}
}

proc clock_nets {} {
    set nets {}
    foreach tree {clk s_axi_aclk} {
        set queue [list [[$::block findBTerm $tree] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_buffer $inst]} {
                    lappend queue [output_net $inst]
                } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }
    return $nets
}

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

proc repair {margin_setup margin_hold} {
    global block
    set before [start_net_pins]
    global_route -start_incremental
    hold_start $::touched_start
    foreach net [clock_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
    repair_design
    repair_timing -setup -setup_margin $margin_setup -skip_cell_moves -skip_last_gasp -copy_registers off
    repair_timing -hold -hold_margin $margin_hold -skip_cell_moves -copy_registers off
    release_start
    foreach inst [$block getInsts] {
        if {[dict exists $::start_names [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    global_connect
    lassign [reroute $before] routed kept
    say "repair: $routed start nets routed again, $kept keep their wires"
}

proc timing {label} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    say [format "timing %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
}

estimate_parasitics -global_routing
timing "patch, global routes"
repair $::env(LFVA_ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -global_routing
timing "repaired, global routes"

set drc_report $::env(REPORTS_DIR)/5_eco1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
extract eco1_route
timing "routed, extracted"

# A second round on extracted wires for what the estimates missed
repair $::env(LFVA_ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
detailed_route -output_drc $drc_report -verbose 1

# Long new nets can break the antenna rules.
repair_antennas -ratio_margin $::env(LFVA_ANTENNA_MARGIN)
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log
if {![design_is_routed]} {
    utl::error FLW 993 "The block has unrouted nets after the ECO."
}
if {[file size $drc_report] > 0} {
    utl::error FLW 998 "The router left violations after the ECO, see $drc_report."
}
extract eco1_final
timing "final, extracted"

# ----------------------------------------------------------------------
# Filler cells and names
# ----------------------------------------------------------------------

# The start's filler cells come back where no new cell stands, and new
# filler cells close the gaps around the new cells.
set site_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        lappend site_boxes [$inst getBBox]
    }
}

proc overlaps {x y width height} {
    foreach box $::site_boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set removed {}
set restored 0
foreach filler $fillers {
    lassign $filler name cell x y orient
    set m [master $cell]
    if {[overlaps $x $y [$m getWidth] [$m getHeight]]} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $m $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# Every new instance carries the prefix, so that the frozen check's
# exceptions are one pattern; repair names its cells otherwise.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![string match $prefix* $name]} {
        $inst rename $prefix$name
        incr renamed
    }
}

set removed_file [open $::env(ECO_REPORT_DIR)/removed_fillers.txt w]
puts $removed_file [join $removed \n]
close $removed_file
say "fill: $restored start filler cells kept, [llength $removed] removed, $renamed repair cells renamed"

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell]} {
        set kind flops
    } elseif {[string match sg13g2_slgcp* $cell]} {
        set kind "clock gates"
    } elseif {[string match *clkbuf* $name]} {
        set kind "clock buffers"
    } elseif {[string match *hold* $name]} {
        set kind "hold buffers"
    } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
        set kind "other buffers"
    } elseif {[string match sg13g2_antenna* $cell]} {
        set kind diodes
    } else {
        set kind logic
    }
    dict incr kinds $kind
}
set total 0
dict for {kind count} $kinds {
    say [format "added: %-14s %4d" $kind $count]
    incr total $count
}
say [format "added: %-14s %4d" total $total]
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
