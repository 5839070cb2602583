# ======================================================================
# eco2_check.tcl  Router check of ECO 2's wiring, and its database
# ======================================================================

foreach name {ECO_DEF ECO_LEFS ECO_ODB ECO_DRC MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco2_check: $name is not set"
        exit 1
    }
}

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The whole layout is checked, without the trunk blockages of the routing
# session, since they are no part of the design.
detailed_route -check_only -output_drc $::env(ECO_DRC) -verbose 1
set violations 0
set handle [open $::env(ECO_DRC)]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $handle
set antennas [check_antennas]
set faults [check_wiring]
puts "eco2_check: router violations $violations, antenna violations $antennas, wiring faults $faults"

write_db $::env(ECO_ODB)
if {$violations != 0 || $antennas != 0 || $faults != 0} {
    puts "eco2_check: FAIL"
    exit 1
}
