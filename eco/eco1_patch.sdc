# ======================================================================
# eco1_patch.sdc  Clocks of the ECO 1 patch logic
# ======================================================================

create_clock -name clk -period 8.51 [get_ports {clk settings_clk[*]}]
create_clock -name s_axi_aclk -period 17.02 [get_ports s_axi_aclk]
set_clock_groups -asynchronous -group clk -group s_axi_aclk
