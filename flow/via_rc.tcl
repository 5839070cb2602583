# ======================================================================
# via_rc.tcl  Via resistance of the kit for estimates and extraction
# ======================================================================

# The platform's RC settings give each via 2 ohm a cut, and the kit's
# technology LEF leaves Via3's resistance out, so the flow's estimates and
# extraction saw the clock tree's via stacks almost free. Sign-off takes
# the kit's figures, Via3 at 20 ohm like the other signal vias, and the
# fast corner's clock arrivals then differ by up to 0.035 ns between
# branches. Estimates (kohm) and extraction (ohm) take the same figures.
set ::via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

dict for {layer ohms} $::via_resistance {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        utl::error FLW 990 "Via layer $layer is not in the technology."
    }
    $tech_layer setResistance $ohms
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
