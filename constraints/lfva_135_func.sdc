# ======================================================================
# lfva_135_func.sdc  Functional mode constraints of the 135 MHz grade
# ======================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------

# The grade's core period is 7.40 ns (135.1 MHz); the register clock, the
# north, south and west budgets and the shift period are the 117.5 MHz
# block's. core_bound, one functional core period, bounds the crossings and
# the asynchronous inputs in every mode.

set core_period     7.40
set register_period 17.02
set tile_budget     3.8
set tcon_budget     3.4
set axi_budget      8.5
set core_bound      7.40
set scan_budget     3.70

source [file join $constraints lfva_clocks.sdc]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Normal operation holds both test inputs low: no scan shift, and the
# reset synchronizers and macro enables are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints lfva_ports.sdc]
