# ======================================================================
# lfva_shift.sdc  Scan shift mode constraints
# ======================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------

set core_period     40.0
set register_period 40.0
set tile_budget     20.0
set tcon_budget     20.0
set axi_budget      20.0
set core_bound      8.51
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
