# ======================================================================
# lfva_ports.sdc  Port budgets and asynchronous inputs
# ======================================================================

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival s_axi_aclk]

# ----------------------------------------------------------------------
# North edge, view-tile stream
# ----------------------------------------------------------------------

set tile_inputs  [get_ports {tile_data[*] tile_valid tile_sof tile_eol}]
set tile_outputs [get_ports tile_ready]

set_input_delay  {*}$core -max $tile_budget $tile_inputs
set_input_delay  {*}$core -min 0.0          $tile_inputs
set_output_delay {*}$core -max $tile_budget $tile_outputs
set_output_delay {*}$core -min 0.0          $tile_outputs

# ----------------------------------------------------------------------
# South edge, timing controller
# ----------------------------------------------------------------------

set tcon_inputs  [get_ports {tcon_frame tcon_line tcon_pixel}]
set tcon_outputs [get_ports {tcon_rgb[*] tcon_valid}]

set_input_delay  {*}$core -max $tcon_budget $tcon_inputs
set_input_delay  {*}$core -min 0.0          $tcon_inputs
set_output_delay {*}$core -max $tcon_budget $tcon_outputs
set_output_delay {*}$core -min 0.0          $tcon_outputs

# ----------------------------------------------------------------------
# West edge, AXI4-Lite
# ----------------------------------------------------------------------

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

set_input_delay  {*}$register -max $axi_budget $axi_inputs
set_input_delay  {*}$register -min 0.0         $axi_inputs
set_output_delay {*}$register -max $axi_budget $axi_outputs
set_output_delay {*}$register -min 0.0         $axi_outputs

# ----------------------------------------------------------------------
# West edge, scan
# ----------------------------------------------------------------------

# Chain 0 holds the register domain and chains 1 to 7 the core domain.
set register_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$register -max $scan_budget [get_ports scan_in[0]]
set_input_delay  {*}$register -min 0.0          [get_ports scan_in[0]]
set_output_delay {*}$register -max $scan_budget [get_ports scan_out[0]]
set_output_delay {*}$register -min 0.0          [get_ports scan_out[0]]
set_input_delay  {*}$core     -max $scan_budget $core_scan_in
set_input_delay  {*}$core     -min 0.0          $core_scan_in
set_output_delay {*}$core     -max $scan_budget $core_scan_out
set_output_delay {*}$core     -min 0.0          $core_scan_out

# scan_en reaches the flops and clock gates of both domains.
set_input_delay {*}$core     -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core     -min 0.0          [get_ports scan_en]
set_input_delay {*}$register -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$register -min 0.0          [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------
# West edge, asynchronous inputs
# ----------------------------------------------------------------------

# rst_n and s_axi_aresetn are asserted at any time and pass two-stage
# synchronizers, and scan_mode is static. None has a budget: each counts
# from the clock edge at the pin, and its delay to the first register is
# bounded to one functional core period ($core_bound) instead.
set asynchronous_inputs [get_ports {rst_n s_axi_aresetn scan_mode}]
set_input_delay 0.0 {*}$core     [get_ports {rst_n scan_mode}]
set_input_delay 0.0 {*}$register [get_ports s_axi_aresetn]
set_max_delay $core_bound -ignore_clock_latency -from $asynchronous_inputs

# Removal and hold from an asynchronous input are not checked.
set_false_path -hold -from $asynchronous_inputs
