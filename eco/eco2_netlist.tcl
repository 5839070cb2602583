# ======================================================================
# eco2_netlist.tcl  ECO 2 on the grade's synthesized netlist
# ======================================================================

foreach name {ECO_SYNTH_ODB ECO_MAP ECO_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco2_netlist: $name is not set"
        exit 1
    }
}

proc fail {message} {
    puts "eco2_netlist: $message"
    puts "eco2_netlist: FAIL"
    exit 1
}

read_db $::env(ECO_SYNTH_ODB)
source $::env(ECO_MAP)

set block [ord::get_db_block]
set db    [ord::get_db]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        fail "no master $name"
    }
    return $found
}

proc synth_net {name} {
    if {[dict exists $::eco_synth_nets $name]} {
        set name [dict get $::eco_synth_nets $name]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco2_* $name] && ![dict exists $::tie_nets $name]} {
        fail "no net $name in the synthesized netlist"
    }
    return [odb::dbNet_create $::block $name]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# The masters are those of the layout's spare cells, read from the map's
# connections of each spare.
set layout_masters {
    c00 sg13g2_inv_1  c01 sg13g2_inv_1  c02 sg13g2_nand2_1  c03 sg13g2_nand2_1
    c04 sg13g2_nor2_1 c05 sg13g2_nor2_1 c07 sg13g2_mux2_1   c10 sg13g2_sdfrbp_1
}

set tie_nets [dict create]
foreach tie $eco_synth_ties {
    lassign $tie tie_name tie_master pin net_name
    if {[$block findInst $tie_name] ne "NULL"} {
        fail "$tie_name exists already"
    }
    set inst [odb::dbInst_create $block [master $tie_master] $tie_name]
    dict set tie_nets $net_name 1
    [$inst findITerm $pin] connect [synth_net $net_name]
}

foreach {name function} $eco_spares {
    set suffix [lindex [split $name _] end]
    if {![dict exists $layout_masters $suffix]} {
        fail "no master for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "$name exists already"
    }
    odb::dbInst_create $block [master [dict get $layout_masters $suffix]] $name
}

foreach connection $eco_connections {
    lassign $connection name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    $iterm connect [synth_net $net_name]
}

# ----------------------------------------------------------------------
# Existing pins
# ----------------------------------------------------------------------

foreach rewire $eco_synth_rewires {
    lassign $rewire name pin old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        fail "$name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [synth_net $new_name]
}

set loads [llength [[$block findNet _00610_] getITerms]]
if {$loads != 2} {
    fail "_00610_ has $loads pins, where its driver and one spare input are expected"
}

write_verilog $::env(ECO_NETLIST)
puts "eco2_netlist: [expr {[llength $eco_spares] / 2}] cells and [dict size $tie_nets] ties added, [llength $eco_synth_rewires] pins moved"
