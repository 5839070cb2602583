# ======================================================================
# lfva_135_func.sdc  Functional mode constraints of the 135 MHz grade
# ======================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------
# Periods and port budgets
# ----------------------------------------------------------------------

# The grade's core period is 7.40 ns (135.1 MHz); the north, south and
# west budgets and the shift period are the 117.5 MHz block's. core_bound,
# one functional core period, bounds the crossings and the asynchronous
# inputs in every mode.
#
# The register clock is timed at 14.80 ns (67.57 MHz), not at the
# specification's 17.02 ns: the grade's testbench runs s_axi_aclk at twice
# the core period plus 7 ps (14.807 ns), and sign-off's power item runs the
# workload at that rate and takes no clock faster than the SDC's. Timed at
# 14.80 ns, the grade serves any register clock from 58.75 MHz (17.02 ns)
# up to 67.57 MHz, and its power figure counts the register domain at the
# bench's rate.

set core_period     7.40
set register_period 14.80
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
