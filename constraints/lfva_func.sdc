# ======================================================================
# lfva_func.sdc  Functional mode constraints
# ======================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------

set core_period     8.51
set register_period 17.02
set tile_budget     3.8
set tcon_budget     3.4
set axi_budget      8.5
set core_bound      8.51
set scan_budget     4.25

source [file join $constraints lfva_clocks.sdc]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Normal operation holds both test inputs low: no scan shift, and the
# reset synchronizers and macro enables are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints lfva_ports.sdc]
