# ======================================================================
# lfva_capture.sdc  Scan capture mode constraints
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

# Capture takes one functional edge between shifts, at the shift
# frequency: scan_mode stays high, so the reset synchronizers are bypassed
# and the macros disabled, while every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints lfva_ports.sdc]
