# ======================================================================
# port_buffers.tcl  Port buffers kept through repair
# ======================================================================

# Sign-off wants a buffer or an inverter between every signal port and the
# logic. Setup repair at global routing may take out that cell of a port
# whose path is tight, so it is made dont_touch here, ahead of the clock
# tree's and the later stages' repair.
set block [ord::get_db_block]
set kept 0
set missing {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])
            && ([$bterm getIoType] eq "INPUT") == [$iterm isInputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} {
        lappend missing [$bterm getName]
        continue
    }
    $buffer setDoNotTouch 1
    incr kept
}
utl::info FLW 995 "Kept $kept port buffers; ports with no buffer of their own: [llength $missing] [lrange $missing 0 9]"
