# ======================================================================
# lfva_135_shift.sdc  Scan shift mode constraints of the 135 MHz grade
# ======================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------

# The grade's core period is 7.40 ns (135.1 MHz); the register clock, the
# north, south and west budgets and the shift period are the 117.5 MHz
# block's. core_bound, one functional core period, bounds the crossings and
# the asynchronous inputs in every mode.

set core_period     40.0
set register_period 40.0
set tile_budget     20.0
set tcon_budget     20.0
set axi_budget      20.0
set core_bound      7.40
set scan_budget     20.0

source [file join $constraints lfva_clocks.sdc]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds both test inputs high: every flop takes its scan input, the
# clock gates are open, the reset synchronizers are bypassed and the
# macros are disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints lfva_ports.sdc]
