# ======================================================================
# eco1_cells.tcl  Cells and nets of the ECO 1 patch in a database
# ======================================================================

# Sourced by eco1.tcl on the routed block and by eco1_netlist.tcl on the
# synthesized one, with block, db, dbu, prefix, report and scan_twins set.

proc say {text} {
    puts $::report $text
    flush $::report
    puts $text
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 980 "No cell $name in the libraries."
    }
    return $found
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

proc pin_xy {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_xy {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Names as the database keeps them, with escaped brackets
proc odb_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Release 1.1 registers by their RTL name, the part before the '$'
set registers [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
        dict set registers [string map {\\\[ \[ \\\] \]} [lindex [split [$inst getName] \$] 0]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 981 "No register $name in the start database."
    }
    return [dict get $::registers $name]
}

proc register_xy {name} {
    set box [[register $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------

# Cells and connections of the synthesized patch, as
# {instance cell {pin net ...}}
proc read_patch {path} {
    set file [open $path]
    set cells {}
    set cell {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(\s*$} $line all cellname name]} {
            set cell [list $name $cellname]
            set pins {}
        } elseif {[llength $cell] && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line all pin net]} {
            set net [string trim $net]
            if {[regexp {^\d+'} $net]} {
                utl::error FLW 979 "Constant $net on $pin of [lindex $cell 0]: the patch must use tie cells."
            }
            lappend pins $pin [string trimleft $net \\]
        } elseif {[llength $cell] && [regexp {^\s*\);\s*$} $line]} {
            lappend cells [list {*}$cell $pins]
            set cell {}
        }
    }
    close $file
    return $cells
}

set patch [read_patch $::env(ECO_PATCH_NETLIST)]
say "patch: [llength $patch] cells"


# Port bits of the patch netlist that are not in the map are an error.
set patch_ports [dict create]
foreach cell $patch {
    foreach {pin net} [lindex $cell 2] {
        if {[dict exists $eco_map $net]} {
            dict set patch_ports $net 1
        }
    }
}
foreach port [dict keys $eco_map] {
    if {![dict exists $patch_ports $port]} {
        utl::warn FLW 982 "Map entry $port joins no patch cell."
    }
}

# The next-state nets of the registers that the patch overrides, read
# before any pin moves
set old_next [dict create]
dict for {port entry} $eco_map {
    lassign $entry kind name
    if {$kind eq "d" && ![dict exists $old_next $name]} {
        set pin [[register $name] findITerm D]
        dict set old_next $name [$pin getNet]
    }
}

# Register and gate names of the RTL, from the patch's own names
proc rtl_name {patch_name} {
    set base [lindex [split $patch_name \$] 0]
    foreach {from to anchor} $::eco_registers {
        if {$base eq $from} {
            return [list $to $anchor]
        }
        if {[string first "$from\[" $base] == 0} {
            return [list "$to[string range $base [string length $from] end]" $anchor]
        }
    }
    foreach {from to anchor} $::eco_gates {
        if {$base eq $from} {
            return [list $to $anchor]
        }
    }
    return {}
}

# Instances: every name takes the prefix, and in a layout every flop
# becomes its scan twin.
set new_insts [dict create]
set anchors   [dict create]
set anchor_names [dict create]
set patch_nets [dict create]
set flop_rtl  [dict create]
foreach cell $patch {
    lassign $cell name cellname pins
    if {$cellname eq "sg13g2_dfrbpq_1" && $::scan_twins} {
        set cellname sg13g2_sdfrbpq_1
    }
    set rtl [rtl_name $name]
    if {[llength $rtl]} {
        set instname [odb_name $prefix[lindex $rtl 0]]
        dict set anchors $instname [register_xy [lindex $rtl 1]]
        dict set anchor_names $instname [lindex $rtl 1]
    } else {
        set instname [odb_name $prefix[string map {\$ _ . _} $name]]
    }
    set inst [odb::dbInst_create $block [master $cellname] $instname]
    if {$inst eq "NULL"} {
        utl::error FLW 983 "Instance $instname could not be made."
    }
    dict set new_insts $instname $inst
    if {[string match sg13g2_sdf* $cellname]} {
        dict set flop_rtl $instname [odb_name [lindex $rtl 0]]
    }
    foreach {pin net} $pins {
        dict lappend patch_nets $net [list $inst $pin]
    }
}

# ----------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------

# Nets inside the patch get names of their own; a new register's output
# takes the register's RTL name.
set internal [dict create]
set mapped   [dict create]
set clock_loads [dict create]
set tree_loads  [dict create]
set counter 0
dict for {net pins} $patch_nets {
    if {[dict exists $eco_map $net]} {
        dict set mapped $net $pins
        continue
    }
    set name ${prefix}net_[incr counter]
    foreach pair $pins {
        lassign $pair inst pin
        if {$pin eq "Q" && [dict exists $flop_rtl [$inst getName]]} {
            set name [dict get $flop_rtl [$inst getName]]
        }
    }
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 984 "Net $name exists in the start database."
    }
    set dbnet [odb::dbNet_create $block $name]
    dict set internal $net $dbnet
    foreach pair $pins {
        lassign $pair inst pin
        [$inst findITerm $pin] connect $dbnet
    }
}

# Outputs of the patch: the overridden register's D pin moves to them.
set overridden 0
dict for {net pins} $mapped {
    lassign [dict get $eco_map $net] kind name
    if {$kind ne "d" || ![string match next_* $net]} {
        continue
    }
    set dbnet [odb::dbNet_create $block ${prefix}next_[incr counter]]
    set pin [[register $name] findITerm D]
    $pin disconnect
    $pin connect $dbnet
    foreach pair $pins {
        lassign $pair inst pinname
        [$inst findITerm $pinname] connect $dbnet
    }
    incr overridden
}
say "patch: [dict size $internal] internal nets, $overridden register D pins overridden"
