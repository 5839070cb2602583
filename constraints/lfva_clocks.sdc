# ======================================================================
# lfva_clocks.sdc  Clocks, derates and clock crossings
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------

create_clock -name s_axi_aclk -period $register_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold  0.05 [get_clocks s_axi_aclk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------
# Crossings between clk and s_axi_aclk
# ----------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in a two-stage
# synchronizer or in a lane's copy of the staged settings, which hold still
# while the synchronized commit request can load them (a qualified
# crossing). Only the delay of the crossing itself is bounded, to one core
# period ($core_bound, set by the mode file), which also covers the
# settings' wires across the die.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning, the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
