# ======================================================================
# early_leaves.tcl  Early clock leaves delayed towards the mean
# ======================================================================

# Sourced by cts_post.tcl before the SRAM leads are placed, where a
# configuration sets LFVA_EARLY_LEAVES. A leaf of the tree of
# LFVA_EARLY_LEAF_CLOCK (a buffer whose loads are all register clock pins)
# whose registers arrive earlier than the clock's mean register arrival by
# more than LFVA_EARLY_LEAF_MARGIN gets one cell in front of it, the one of
# LFVA_EARLY_LEAF_CELLS that brings its registers nearest the mean. A leaf
# that no cell brings nearer stays as it is. The cells are held (do not
# touch), like the tree's.

set block [ord::get_db_block]

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[clock_tree_cell $iterm] ne "" || [[[$iterm getInst] getMaster] isBlock]} {
            return {}
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            return {}
        }
        lappend sinks $pin
    }
    return $sinks
}

proc leaf_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------
# Leaves and the clock's mean
# ----------------------------------------------------------------------

estimate_parasitics -placement
set clock [get_clocks $::env(LFVA_EARLY_LEAF_CLOCK)]
set clock_pins {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        lappend clock_pins $pin
    }
}
set leaf_clock_mean [leaf_mean $clock_pins]

set early {}
set seen [dict create]
foreach net [clock_tree_nets] {
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [clock_tree_cell $input] ne "buffer"} {
        continue
    }
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} {
        continue
    }
    set first [lindex $sinks 0]
    if {[lsearch -exact [get_full_name [get_property $first clocks]] [get_full_name $clock]] < 0} {
        continue
    }
    set excess [expr {[leaf_mean $sinks] - $leaf_clock_mean}]
    if {$excess < -$::env(LFVA_EARLY_LEAF_MARGIN)} {
        lappend early [list $excess $driver $sinks]
    }
}
utl::info FLW 1030 [format "%d leaves of %s arrive more than %.3f ns before the mean %.3f ns." \
                       [llength $early] [get_full_name $clock] $::env(LFVA_EARLY_LEAF_MARGIN) $leaf_clock_mean]

# ----------------------------------------------------------------------
# One cell in front of each early leaf
# ----------------------------------------------------------------------

set leaf_masters [lmap cell $::env(LFVA_EARLY_LEAF_CELLS) { find_master $cell }]
set delayed 0
foreach item [lsort -real -index 0 $early] {
    lassign $item excess leaf sinks
    set leaf_kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    set input [$leaf findITerm A]
    set parent [$input getNet]
    lassign [$leaf getLocation] x y
    set suffix [regsub -all {[^A-Za-z0-9_]} [$leaf getName] _]

    set best [list [expr {abs($excess)}] ""]
    foreach master $leaf_masters {
        disconnect_input $input
        lassign [clock_chain early_leaf_$suffix early_leaf_net_$suffix $parent $x $y $x $y 1 $master] \
            chain driver
        connect_input $input $driver
        estimate_parasitics -placement
        set error [expr {abs([leaf_mean $sinks] - $leaf_clock_mean)}]
        if {$error < [lindex $best 0]} {
            set best [list $error $master]
        }
        disconnect_input $input
        remove_chain $chain
        connect_input $input $parent
    }

    lassign $best error master
    if {$master eq ""} {
        $leaf setDoNotTouch $leaf_kept
        continue
    }
    disconnect_input $input
    lassign [clock_chain early_leaf_$suffix early_leaf_net_$suffix $parent $x $y $x $y 1 $master] chain driver
    connect_input $input $driver
    foreach stage $chain {
        $stage setDoNotTouch 1
        [[output_of $stage] getNet] setDoNotTouch 1
    }
    $leaf setDoNotTouch $leaf_kept
    incr delayed
    utl::info FLW 1031 [format "%-34s %3d registers, %+.3f ns against the mean, was %+.3f ns, by %s" \
                           [$leaf getName] [llength $sinks] [expr {[leaf_mean $sinks] - $leaf_clock_mean}] \
                           $excess [$master getName]]
}
estimate_parasitics -placement
utl::info FLW 1032 "$delayed early leaves delayed."
