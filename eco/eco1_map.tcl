# ======================================================================
# eco1_map.tcl  Release 1.1 nets behind the patch logic's ports
# ======================================================================

# Each entry gives a port bit of eco1_patch and what it joins:
#   clock TREE      a new leaf buffer on the named clock tree, or for a
#                   clock gate a node of the tree's fourth level
#   q FLOP          the flop's output net, or a buffer of its tree
#   port NAME       the buffered net of an input port
#   reset FLOP      the reset tree that reaches the flop's RESET_B
#   d FLOP          the flop's next-state net (input), or its D pin (output)
# A flop is named as in the RTL, with its bit.
set eco_map {}

proc map_bits {port width kind name {offset 0}} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ::eco_map "$port\[$bit\]" [list $kind "$name\[[expr {$bit + $offset}]\]"]
    }
}

# ----------------------------------------------------------------------
# Clocks, test and resets
# ----------------------------------------------------------------------

dict set eco_map clk             {clock clk}
dict set eco_map s_axi_aclk      {clock s_axi_aclk}
dict set eco_map settings_clk\[0\] {clock u_lane0.u_settings_gate.u_cell}
dict set eco_map settings_clk\[1\] {clock u_lane1.u_settings_gate.u_cell}
dict set eco_map settings_clk\[2\] {clock u_lane2.u_settings_gate.u_cell}
dict set eco_map scan_en         {port scan_en}
dict set eco_map scan_mode       {port scan_mode}
dict set eco_map rst_n           {port rst_n}
dict set eco_map axi_rst_n       {reset u_regs.written_q[0]}
dict set eco_map core_rst_n      {reset u_settings.settings_load_lane_q[0]}

# ----------------------------------------------------------------------
# Register domain
# ----------------------------------------------------------------------

dict set eco_map s_axi_awvalid   {port s_axi_awvalid}
dict set eco_map s_axi_wvalid    {port s_axi_wvalid}
dict set eco_map s_axi_arvalid   {port s_axi_arvalid}
map_bits s_axi_awaddr 6  port s_axi_awaddr 2
map_bits s_axi_araddr 6  port s_axi_araddr 2
map_bits s_axi_wdata  24 port s_axi_wdata
map_bits s_axi_wstrb  3  port s_axi_wstrb

dict set eco_map awready_q        {q u_regs.awready_q}
dict set eco_map wready_q         {q u_regs.wready_q}
dict set eco_map arready_q        {q u_regs.arready_q}
dict set eco_map address_held_q   {q u_regs.address_held_q}
dict set eco_map data_held_q      {q u_regs.data_held_q}
dict set eco_map commit_request_q {q u_regs.commit_request_q}
dict set eco_map commit_ack_sync  {q u_regs.u_commit_sync.stage2_q}
map_bits address_word_q 6  q u_regs.address_word_q
map_bits data_q         24 q u_regs.data_q
map_bits strobe_q       3  q u_regs.strobe_q

dict set eco_map old_bresp            {d u_regs.bresp_q[1]}
dict set eco_map next_bresp           {d u_regs.bresp_q[1]}
dict set eco_map old_commit_request   {d u_regs.commit_request_q}
dict set eco_map next_commit_request  {d u_regs.commit_request_q}
dict set eco_map old_rresp            {d u_regs.rresp_q[1]}
dict set eco_map next_rresp           {d u_regs.rresp_q[1]}
map_bits old_rdata  24 d u_regs.rdata_q
map_bits next_rdata 24 d u_regs.rdata_q

# ----------------------------------------------------------------------
# Core domain
# ----------------------------------------------------------------------

dict set eco_map core_sync_q  {q u_core_reset.u_sync.stage2_q}
dict set eco_map core_delay_q {q u_core_reset.delay2_q}
dict set eco_map settings_load {q u_settings.settings_load_lane_q[0]}

foreach lane {0 1 2} {
    set low [expr {(2 - $lane) * 8}]
    dict set eco_map valid_out\[$lane\] [list q u_lane$lane.u_blend.valid\[6\]]
    for {set bit 0} {$bit < 8} {incr bit} {
        set flop u_lane$lane.u_blend.component\[$bit\]
        dict set eco_map old_component\[[expr {$low + $bit}]\]  [list d $flop]
        dict set eco_map next_component\[[expr {$low + $bit}]\] [list d $flop]
    }
}

# ----------------------------------------------------------------------
# Names of the new registers in the RTL
# ----------------------------------------------------------------------

# Patch register name, RTL name, and the release 1.1 register whose place
# anchors it.
set eco_registers {
    fill_q                   u_regs.fill_q                     u_regs.kx_q[0]
    test_q                   u_regs.test_q                     u_regs.kx_q[0]
    fill_written_q           u_regs.written_q[15]              u_regs.written_q[0]
    test_written_q           u_regs.written_q[16]              u_regs.written_q[0]
    fill_delay_q             u_settings.fill_delay_q           u_settings.settings_load_lane_q[0]
    fill_load_lane_q[0]      u_settings.fill_load_lane_q[0]    u_settings.settings_load_lane_q[0]
    fill_load_lane_q[1]      u_settings.fill_load_lane_q[1]    u_settings.settings_load_lane_q[0]
    fill_load_lane_q[2]      u_settings.fill_load_lane_q[2]    u_settings.settings_load_lane_q[0]
    g_lane[0].active_fill    u_lane0.active_fill               u_lane0.active_kx[0]
    g_lane[0].active_fill_en u_lane0.active_fill_en            u_lane0.active_kx[0]
    g_lane[0].fill_colour_q  u_lane0.u_blend.fill_colour_q     u_lane0.u_blend.component[0]
    g_lane[0].fill_enable_q  u_lane0.u_blend.fill_enable_q     u_lane0.u_blend.component[0]
    g_lane[1].active_fill    u_lane1.active_fill               u_lane1.active_kx[0]
    g_lane[1].active_fill_en u_lane1.active_fill_en            u_lane1.active_kx[0]
    g_lane[1].fill_colour_q  u_lane1.u_blend.fill_colour_q     u_lane1.u_blend.component[0]
    g_lane[1].fill_enable_q  u_lane1.u_blend.fill_enable_q     u_lane1.u_blend.component[0]
    g_lane[2].active_fill    u_lane2.active_fill               u_lane2.active_kx[0]
    g_lane[2].active_fill_en u_lane2.active_fill_en            u_lane2.active_kx[0]
    g_lane[2].fill_colour_q  u_lane2.u_blend.fill_colour_q     u_lane2.u_blend.component[0]
    g_lane[2].fill_enable_q  u_lane2.u_blend.fill_enable_q     u_lane2.u_blend.component[0]
}

# The new clock gates, and the release 1.1 register whose place anchors each
set eco_gates {}
foreach lane {0 1 2} {
    foreach half {high low} {
        lappend eco_gates g_lane\[$lane\].u_fill_gate_$half u_lane$lane.u_blend.u_fill_gate_$half.u_cell \
                          u_lane$lane.u_blend.component\[0\]
    }
}
