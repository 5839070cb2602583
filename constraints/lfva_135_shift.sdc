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

# Shift holds scan_mode high: the reset synchronizers are bypassed and the
# macros are disabled. scan_en is left free, so that its own tree is timed
# from its input delay to every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints lfva_ports.sdc]

# ----------------------------------------------------------------------
# Clocks of the tester
# ----------------------------------------------------------------------

# In shift both clocks come from the tester's shift clock, in phase, and
# scan_en reaches the flops of both domains, so setup between the domains
# is timed as within one clock instead of by the crossing bounds. Hold
# between them stays unchecked, as in the functional modes: only scan
# paths capture while shifting, and no chain passes from one domain to the
# other, so the paths that it would time carry data that no shift captures.
unset_path_exceptions -setup -from [get_clocks clk]        -to [get_clocks s_axi_aclk]
unset_path_exceptions -setup -from [get_clocks s_axi_aclk] -to [get_clocks clk]
