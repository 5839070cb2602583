# ======================================================================
# eco2_route.tcl  Routing of ECO 2's changed nets alone
# ======================================================================

foreach name {ECO_LEFS ECO_IN_DEF ECO_CHANGED ECO_BLOCKAGES ECO_OUT_DEF ECO_REPORT_DIR
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco2_route: $name is not set"
        exit 1
    }
}

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_IN_DEF)
source $::env(ECO_BLOCKAGES)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set changed [dict create]
set handle [open $::env(ECO_CHANGED)]
while {[gets $handle line] >= 0} {
    if {[llength $line] > 0} {
        dict set changed [lindex $line 0] 1
    }
}
close $handle

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

# The router moves wires of other nets to make way unless they are fixed,
# so every net but the changed ones is held for this session and given
# back its own wire type before the DEF is written.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        lappend held [list $net [$net getWireType]]
        $net setWireType FIXED
    }
    $net setDoNotTouch 1
}
puts "eco2_route: [llength $held] routed nets held, [dict size $changed] nets to route"

# ----------------------------------------------------------------------
# Trunk blockages
# ----------------------------------------------------------------------

# New wires stay off the layers above and below every trunk wire, so that
# they neither cross nor run over a net that clocks the flops below it.
set obstructions {}
foreach box $trunk_blockages {
    lassign $box layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        puts "eco2_route: no layer $layer_name"
        exit 1
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
puts "eco2_route: [llength $obstructions] trunk blockages"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The router's own violations here include the held wires under the
# blockages. The wiring is judged without the blockages once the branch
# nets are merged back (eco2_check.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(ECO_REPORT_DIR)/route.guide -verbose
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1 -no_timing

# ----------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach entry $held {
    lassign $entry net type
    $net setWireType $type
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_def $::env(ECO_OUT_DEF)
