# ======================================================================
# eco2_connect.tcl  Spare cell connections of ECO 2
# ======================================================================

foreach name {ECO_START_DEF ECO_MAP ECO_LEFS ECO_OUT_DEF ECO_REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco2_connect: $name is not set"
        exit 1
    }
}

proc fail {message} {
    puts "eco2_connect: $message"
    puts "eco2_connect: FAIL"
    exit 1
}

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
source $::env(ECO_MAP)

set block [ord::get_db_block]
set prefix spare_
set touched [dict create]
set lost    [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco2_* $name]} {
        fail "no net $name, and only eco2_ nets are created"
    }
    return [odb::dbNet_create $::block $name]
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A spare is taken only as the flow left it: inputs on the group's ties,
# outputs open.
set masters [dict create]
foreach {name function} $eco_spares {
    if {![string match $prefix* $name]} {
        fail "$name is not a spare cell"
    }
    set inst [find_inst $name]
    set group [string range $name 0 [string last _ $name]-1]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                fail "$name/[$mterm getName] already drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match ${group}_* [$net getName]]} {
            fail "$name/[$mterm getName] is not on a tie of $group"
        }
    }
    dict set masters $name [[$inst getMaster] getName]
}

foreach connection $eco_connections {
    lassign $connection name pin net_name
    if {![dict exists $masters $name]} {
        fail "$name is connected but not listed as a used spare"
    }
    move_pin [find_iterm [find_inst $name] $pin] [net_for $net_name]
}

# ----------------------------------------------------------------------
# Existing pins
# ----------------------------------------------------------------------

foreach rewire $eco_rewires {
    lassign $rewire name pin old_name new_name
    set iterm [find_iterm [find_inst $name] $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [[net_for $old_name] getName]} {
        fail "$name/$pin is not on $old_name"
    }
    move_pin $iterm [net_for $new_name]
}

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

# Every net that gained or lost a pin is routed again as a whole, as the
# router cannot add a branch to a wire that it must leave in place. Each
# net must have one driver, and only a tie's net may be left without a
# load.
set report   [open $::env(ECO_REPORT_DIR)/changed_nets.txt w]
set to_route [open $::env(ECO_REPORT_DIR)/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1} {
        fail "$name has $drivers drivers"
    }
    if {$loads == 0 && ![string match ${prefix}*_lo* $name] && ![string match ${prefix}*_hi* $name]} {
        fail "$name has no load"
    }
    set wire [$net getWire]
    set state new
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        set state [expr {[dict exists $lost $name] ? "pin lost, wire removed" : "pin gained, wire removed"}]
    }
    puts $report [format "%-36s %2d loads  %s" $name $loads $state]
    puts $to_route $name
}
close $report
close $to_route

set spares [open $::env(ECO_REPORT_DIR)/spares_used.txt w]
foreach {name function} $eco_spares {
    puts $spares [format "%-24s %s" $name $function]
}
close $spares

puts "eco2_connect: [dict size $masters] spare cells, [llength $eco_rewires] pins moved, [dict size $touched] nets changed"
write_def $::env(ECO_OUT_DEF)
