# ======================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ======================================================================

# Chain 0 holds the register domain (s_axi_aclk) and chains 1 to 7 the
# core domain (clk), so no chain mixes the clocks and none needs a lockup
# latch. Every chain starts at scan_in[i] and ends at scan_out[i] on the
# west edge. A flop whose output goes only to the data input of another
# flop of its clock (the first stage of a synchronizer, above all) is
# chained right before that flop, so no chain ends on a first stage and
# no first stage feeds anything but its second.

set block [ord::get_db_block]
set chains_of_clock {s_axi_aclk {0} clk {1 2 3 4 5 6 7}}
set fanout_limit 8

source [file join [file dirname [info script]] db_procs.tcl]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a flop, through clock gates and buffers
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 932 "No clock port found behind [$inst getName]."
}

# ----------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set clock($inst) [clock_of $inst]
        if {![dict exists $chains_of_clock $clock($inst)]} {
            utl::error FLW 933 "[$inst getName] runs on $clock($inst), which has no scan chains."
        }
    }
}

# ----------------------------------------------------------------------
# Flops that must stay together
# ----------------------------------------------------------------------

foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists clock($next)] && $clock($next) eq $clock($flop)} {
        set successor($flop) $next
        set has_predecessor($next) 1
    }
}

# A unit is a run of linked flops, placed by its first flop.
foreach flop $flops {
    if {[info exists has_predecessor($flop)]} {
        continue
    }
    set unit [list $flop]
    set member $flop
    while {[info exists successor($member)]} {
        set member $successor($member)
        lappend unit $member
    }
    lassign [center $flop] x y
    dict lappend units $clock($flop) [list $x $y $unit]
}

# ----------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------

# The units of a clock are cut into horizontal strips of equal flop
# count, one for each chain. A chain runs east through the upper half of
# its strip and back west through the lower half, so both ends lie west.
dict for {clock_name indexes} $chains_of_clock {
    if {![dict exists $units $clock_name]} {
        utl::error FLW 934 "Clock $clock_name has no scan flops."
    }
    set sorted [lsort -integer -index 1 [dict get $units $clock_name]]
    set total 0
    foreach unit $sorted {
        incr total [llength [lindex $unit 2]]
    }

    set count [llength $indexes]
    set strip 0
    set taken 0
    set strips [lrepeat $count {}]
    foreach unit $sorted {
        if {$taken >= ($strip + 1) * $total / double($count) && $strip < $count - 1} {
            incr strip
        }
        lset strips $strip [concat [lindex $strips $strip] [list $unit]]
        incr taken [llength [lindex $unit 2]]
    }

    foreach index $indexes strip_units $strips {
        set half [expr {[llength $strip_units] / 2}]
        set lower [lrange $strip_units 0 [expr {$half - 1}]]
        set upper [lrange $strip_units $half end]
        set order {}
        foreach unit [concat [lsort -integer -index 0 $upper] [lsort -integer -decreasing -index 0 $lower]] {
            lappend order {*}[lindex $unit 2]
        }
        set chain($index) $order
        set chain_clock($index) $clock_name
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

foreach index [lsort -integer [array names chain]] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 935 "Ports scan_in\[$index\] and scan_out\[$index\] are missing."
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $chain($index) {
        [$flop findITerm SCD] connect $net
        set net [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    # scan_out is tied low in the RTL until the chain drives it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
}

# ----------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------

# Loads are taken in chain order, so each buffer drives neighbours, and
# every level groups at most eight of the level below. The buffers are
# dont_touch, or timing-driven placement removes them with the rest.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach index [lsort -integer [array names chain]] {
    foreach flop $chain($index) {
        lappend loads [$flop findITerm SCE]
    }
}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0} {
        lappend loads $iterm
    }
}

set buffer [find_master sg13g2_buf_4]
set tree {}
set level 0
while {[llength $loads] > $fanout_limit} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
        set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        set suffix "${level}_[llength $drivers]"
        set inst [odb::dbInst_create $block $buffer scan_en_buffer_$suffix]
        set net [odb::dbNet_create $block scan_en_$suffix]
        [$inst findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [center [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend tree $inst
        lappend drivers [$inst findITerm A]
    }
    set loads $drivers
    incr level
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_enable
}

# The new buffers join the supplies before they are frozen.
global_connect
foreach inst $tree {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-11s %6s  %-40s %s" chain clock flops first last]
foreach index [lsort -integer [array names chain]] {
    puts $report [format "%-6d %-11s %6d  %-40s %s" $index $chain_clock($index) [llength $chain($index)] \
                      [[lindex $chain($index) 0] getName] [[lindex $chain($index) end] getName]]
}
foreach index [lsort -integer [array names chain]] {
    puts $report "\nchain $index: scan_in\[$index\] -> scan_out\[$index\]"
    foreach flop $chain($index) {
        puts $report "  [$flop getName]"
    }
}
close $report

utl::info FLW 930 "Stitched [llength $flops] scan flops into [array size chain] chains, scan_en tree of $level levels."
