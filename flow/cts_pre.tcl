# ======================================================================
# cts_pre.tcl  Macro clock pins off the tree
# ======================================================================

# From the clock tree on, wires are timed with the kit's via resistance.
source [file join [file dirname [info script]] via_rc.tcl]

# The tree builder would balance the SRAM clock pins with the registers.
# They leave the clock net here and are hung on an earlier tap of the
# built tree after it (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_net ""
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 940 "[$inst getName]/A_CLK is on no net before the clock tree."
    }
    if {$::sram_clock_net eq ""} {
        set ::sram_clock_net [$net getName]
    } elseif {[$net getName] ne $::sram_clock_net} {
        utl::error FLW 941 "Macro clock pins are on $::sram_clock_net and [$net getName]."
    }
    $pin disconnect
    lappend ::sram_clock_pins [$inst getName]
}

utl::info FLW 942 "Took [llength $::sram_clock_pins] macro clock pins off $::sram_clock_net."

# A speed grade keeps the port buffers through repair.
if {[info exists ::env(LFVA_KEEP_PORT_BUFFERS)] && $::env(LFVA_KEEP_PORT_BUFFERS)} {
    source [file join [file dirname [info script]] port_buffers.tcl]
}
