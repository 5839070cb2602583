# ======================================================================
# eco2_map.tcl  Spare cells and connections of ECO 2
# ======================================================================

# Release 2.1's nets are named as its final database names them. Each
# rewired pin gives the net that it must leave, so a changed base stops
# the ECO instead of connecting the wrong net.

# ----------------------------------------------------------------------
# Spare cells taken into use
# ----------------------------------------------------------------------

# The register block's write decode lies in lane 0's band at about
# (1005, 495) um, beside group lane0_g10. The read data registers of bits
# 10 and 16 lie at (923, 491) and (507, 522) um, next to groups lane0_g09
# and lane0_g07.
set eco_spares {
    spare_lane0_g10_c10 {LOCK register}
    spare_lane0_g10_c02 {staged hit gated by LOCK, inverted}
    spare_lane0_g10_c00 {staged hit gated by LOCK}
    spare_lane0_g10_c03 {CTRL write without PENDING, inverted}
    spare_lane0_g10_c04 {CTRL write that returns OKAY}
    spare_lane0_g10_c01 {CTRL write that returns OKAY, inverted}
    spare_lane0_g10_c05 {LOCK set}
    spare_lane0_g10_c07 {LOCK next state}
    spare_lane0_g09_c02 {STATUS read, inverted}
    spare_lane0_g09_c07 {read data bit 10 select}
    spare_lane0_g09_c03 {INFO read, inverted}
    spare_lane0_g07_c07 {read data bit 16 select}
}

# ----------------------------------------------------------------------
# Connections of the spare cells
# ----------------------------------------------------------------------

# Existing nets:
#   _00610_  hit_staged, the write address is a staged register
#   _00604_  write_go without PENDING
#   _00586_  hit_ctrl
#   _00621_  COMMIT while STAGED is clear
#   _00995_  write data bit 1 with byte lane 0 strobed, inverted
#   _00638_  the read address is STATUS
#   _00736_  the read address is INFO
#   _00538_, net5474  read_take (two copies)
#   _00863_, _00887_  next state of read data bits 10 and 16
set eco_connections {
    {spare_lane0_g10_c10 CLK     clknet_leaf_32_s_axi_aclk}
    {spare_lane0_g10_c10 RESET_B reset_tree_s_axi_aresetn_1_7_out}
    {spare_lane0_g10_c10 SCE     net9432}
    {spare_lane0_g10_c10 SCD     {u_regs.address_word_q[4]}}
    {spare_lane0_g10_c10 D       eco2_lock_next}
    {spare_lane0_g10_c10 Q       eco2_lock_q}
    {spare_lane0_g10_c10 Q_N     eco2_lock_n}

    {spare_lane0_g10_c02 A       _00610_}
    {spare_lane0_g10_c02 B       eco2_lock_n}
    {spare_lane0_g10_c02 Y       eco2_hs_locked_n}
    {spare_lane0_g10_c00 A       eco2_hs_locked_n}
    {spare_lane0_g10_c00 Y       eco2_hs_open}

    {spare_lane0_g10_c03 A       _00604_}
    {spare_lane0_g10_c03 B       _00586_}
    {spare_lane0_g10_c03 Y       eco2_lock_ctrl_n}
    {spare_lane0_g10_c04 A       eco2_lock_ctrl_n}
    {spare_lane0_g10_c04 B       _00621_}
    {spare_lane0_g10_c04 Y       eco2_lock_ctrl}
    {spare_lane0_g10_c01 A       eco2_lock_ctrl}
    {spare_lane0_g10_c01 Y       eco2_lock_ctrl_inv}
    {spare_lane0_g10_c05 A       eco2_lock_ctrl_inv}
    {spare_lane0_g10_c05 B       _00995_}
    {spare_lane0_g10_c05 Y       eco2_lock_set}
    {spare_lane0_g10_c07 A0      eco2_lock_set}
    {spare_lane0_g10_c07 A1      spare_lane0_g10_hi0}
    {spare_lane0_g10_c07 S       eco2_lock_q}
    {spare_lane0_g10_c07 X       eco2_lock_next}

    {spare_lane0_g09_c02 A       _00638_}
    {spare_lane0_g09_c02 B       _00538_}
    {spare_lane0_g09_c02 Y       eco2_status_read_n}
    {spare_lane0_g09_c07 A0      eco2_lock_q}
    {spare_lane0_g09_c07 A1      _00863_}
    {spare_lane0_g09_c07 S       eco2_status_read_n}
    {spare_lane0_g09_c07 X       eco2_read_bit10}

    {spare_lane0_g09_c03 A       _00736_}
    {spare_lane0_g09_c03 B       net5474}
    {spare_lane0_g09_c03 Y       eco2_info_read_n}
    {spare_lane0_g07_c07 A0      spare_lane0_g07_hi0}
    {spare_lane0_g07_c07 A1      _00887_}
    {spare_lane0_g07_c07 S       eco2_info_read_n}
    {spare_lane0_g07_c07 X       eco2_read_bit16}
}

# ----------------------------------------------------------------------
# Existing pins moved to new nets
# ----------------------------------------------------------------------

# The staged hit reaches the write response and the staged write enable
# only through LOCK. The new register is linked into the register clock's
# scan chain between address_word_q[4] and address_word_q[5], which lie
# within 40 um and whose link is a short net. Its clock leaf is the one
# that eco2_clock_tap.py ranks first. REV's one bit comes from the group's tie-high cell.
set eco_rewires {
    {_25266_                              B   _00610_         eco2_hs_open}
    {remap8662                            A   _00610_         eco2_hs_open}
    {{u_regs.address_word_q[5]$_DFFE_PP_} SCD {u_regs.address_word_q[4]} eco2_lock_q}
    {{u_regs.rdata_q[10]$_DFFE_PP0P_}     D   _00863_         eco2_read_bit10}
    {{u_regs.rdata_q[16]$_DFFE_PP0P_}     D   _00887_         eco2_read_bit16}
}

# ----------------------------------------------------------------------
# The same change on the grade's synthesized netlist
# ----------------------------------------------------------------------

# Sign-off's equivalence compares the final netlist with a reference from
# the same synthesis, so the change is also made on the grade's netlist
# before layout. There the spare cells do not exist yet and are created
# under the same names, the staged hit reaches the staged write enable
# through _25258_ (remap8662 after the repairs of the layout), and the
# register clock, its logic reset and read_take have their synthesized
# nets. The scan pins are tied low, which is functional mode.
set eco_synth_nets {
    clknet_leaf_32_s_axi_aclk         s_axi_aclk
    reset_tree_s_axi_aresetn_1_7_out  _00541_
    net5474                           _00538_
    net9432                           eco2_scan_off
    {u_regs.address_word_q[4]}        eco2_scan_off
}

set eco_synth_ties {
    {spare_lane0_g10_thi0  sg13g2_tiehi  L_HI  spare_lane0_g10_hi0}
    {spare_lane0_g07_thi0  sg13g2_tiehi  L_HI  spare_lane0_g07_hi0}
    {eco2_scan_tie         sg13g2_tielo  L_LO  eco2_scan_off}
}

set eco_synth_rewires {
    {_25266_                           B   _00610_  eco2_hs_open}
    {_25258_                           B   _00610_  eco2_hs_open}
    {{u_regs.rdata_q[10]$_DFFE_PP0P_}  D   _00863_  eco2_read_bit10}
    {{u_regs.rdata_q[16]$_DFFE_PP0P_}  D   _00887_  eco2_read_bit16}
}
