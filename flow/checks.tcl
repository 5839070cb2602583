# ======================================================================
# checks.tcl  Placement gate on constraints, macros and supplies
# ======================================================================

# Each failed check is counted, and the session fails at the end with
# the list, so one run shows every fault of the placed block.
set faults {}
set report [open $::env(CHECK_REPORT) w]

proc fault {text} {
    global faults report
    lappend faults $text
    puts $report "FAIL  $text"
}

proc pass {text} {
    global report
    puts $report "pass  $text"
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# The timer only warns about a pattern that a query does not find and
# keeps what the other patterns found. Every pattern in the mode's
# constraints must find something, so each query is wrapped for the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::found_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::found_COMMAND {*}$args]
        if {"-quiet" ni $args && "-of_objects" ni $args} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::found_COMMAND {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
}

set unmatched {}
read_sdc $::env(CHECK_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::found_$command ::$command
}

if {[llength $unmatched]} {
    foreach query $unmatched {
        fault "constraint matches nothing: $query"
    }
} else {
    pass "every constraint of [file tail $::env(CHECK_SDC)] matches"
}

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup -> count]} {
    fault "$count unconstrained endpoints"
    puts $report $setup
} else {
    pass "no unconstrained endpoint"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    set expected [expr {[string match *u_sram_lo* $name] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        fault "macro $name is [$inst getOrient], not $expected"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
            min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            fault "macro $name overlaps [$other getName]"
        }
    }
}

with_output_to_variable placement { catch { check_placement -verbose } placement_error }
if {[regexp -nocase {violation|fail|error} "$placement $placement_error"]} {
    fault "check_placement: [string trim "$placement $placement_error"]"
} else {
    pass "[llength $macros] macros fixed in the core, check_placement clean"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr open_pins
        }
    }
}
if {!$open_pins} {
    pass "every supply pin is on a supply net"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[catch { check_power_grid -net $name } message]} {
        fault "supply $name: $message"
    } else {
        pass "supply $name connected"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

close $report
if {[llength $faults]} {
    foreach text $faults {
        puts "CHECK FAIL: $text"
    }
    error "[llength $faults] placement checks failed, see $::env(CHECK_REPORT)"
}
puts "CHECK PASS: [file tail $::env(CHECK_SDC)]"
