# ======================================================================
# config_compact.mk  Settings of the compact derivative, by stage
# ======================================================================

# The compact derivative is release 2.2's function with ECO 3's mend (the
# sources with ECO 1's, ECO 2's and ECO 3's patches, the copy that
# compact-source makes) built afresh from synthesis to GDS at the
# specification's clocks, in an outline smaller than the frozen one. The
# outline's derivation is in the derivative's document, section 2; the
# grade's settings that it keeps are the grade's document's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The specification's mode files, constraints/lfva_func.sdc (clk 8.51 ns,
# s_axi_aclk 17.02 ns) and lfva_shift.sdc (40 ns)
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/build/compact/src/rtl/*.v))
LFVA_SDC_NAME        = lfva

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Die of 2,756.16 x 687.96 um, 1,896,128 um2, 4.006:1, with a core of
# 2,742.24 x 680.40 um (5,713 sites, 180 rows). The core's margins are
# one row (3.78 um) north and south and eight sites (3.84 um) west, which
# hold the pins' 0.72 um shapes, and 10.08 um east, where lane 2's pixel
# pins need eight slots beside the macros' halo. The two macro rows take
# 382.68 um of the core's height and leave a band of 297.72 um between
# the macros (277.72 um of rows after the halos). The control strip is
# 268.80 um wide and each lane column 824.48 um, a macro of 784.48 um
# with its halos and 20 um of channel, which holds a lane's eight pixel
# pins on the south edge at four tracks apart.
export DIE_AREA           = 0 0 2756.16 687.96
export CORE_AREA          = 3.84 3.78 2746.08 684.18
export LFVA_CONTROL_STRIP = 268.80
export LFVA_CORE_MARGIN   = 3.78

# TopMetal1 straps at release 1.2's pitch of 75.6 um from 9.6 um inside
# the core's west edge, so that a strap pair crosses the rails east of
# lane 2's macros, and via stacks two columns wide, which leave Metal2 to
# Metal5 tracks free inside each strap's width; the band's congestion in
# the first trials lay on the strap columns (the derivative's trial
# record, trials C2 to C6)
export LFVA_STRAP_PITCH       = 75.6
export LFVA_STRAP_OFFSET      = 9.6
export LFVA_STRAP_VIA_COLUMNS = 2

# The derivative's own utilization targets, with the macros counted: 68%
# at the floorplan (the synthesized netlist in the core) within 1%, and
# 65 to 78% after repair. The specification's 53% start and 50 to 58%
# stay the rules of the frozen outline.
export LFVA_UTILIZATION       = 0.68
export LFVA_CHECK_UTIL_START  = 68
export LFVA_CHECK_UTIL_BAND   = 1.0
export LFVA_CHECK_UTIL_MIN    = 65.0
export LFVA_CHECK_UTIL_MAX    = 78.0

# 4:1 on the die within 5% (3.8 to 4.2)
export LFVA_ASPECT            = 4.0
export LFVA_CHECK_ASPECT_BAND = 0.05
export LFVA_CHECK_ASPECT_OF   = die

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The capture registers in three rows (11.34 um) along their macro's pin
# edge, where release 1.2 gives them 30 um: the placer closes a capture
# band to all other cells, and 64 scan flops need about 1,075 um of row,
# of the 3 x 784 um that three rows give. Then every cell is held in
# its unit's part of the floorplan for global placement, each lane in its
# column and the other units in the control strip, and the regions are
# dropped after it (flow/unit_regions.tcl, unit_regions_drop.tcl). A cell
# without a unit's name takes the unit of most of its neighbours on nets
# of up to 16 pins. The channels and a margin of 20 um along the strip's
# die edges stay free for the ports' buffers. The scripts are named in
# LFVA_PLACE_SCRIPTS, so that the placement's hash holds them.
export LFVA_CAPTURE_BAND            = 11.34
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/unit_regions.tcl
export PRE_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/unit_regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/unit_regions_drop.tcl
export LFVA_UNIT_NET_PINS           = 16
export LFVA_UNIT_MARGIN             = 20
LFVA_PLACE_SCRIPTS                  = $(FLOW_DIR)/unit_regions.tcl $(FLOW_DIR)/unit_regions_drop.tcl

# The reset trees and the spare cells join the globally placed cells, as
# in the grade (flow/global_place_post.tcl, which unit_regions_drop.tcl
# runs).
export LFVA_RESET_TREE       = 1

# Spare groups of the grade: 13 cells at a pitch of 220 um
export LFVA_SPARE_PREFIX = spare_
export LFVA_SPARE_PITCH  = 220
export LFVA_SPARE_CELLS  = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 \
                           sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_buf_2 1 sg13g2_sdfrbp_1 2 \
                           sg13g2_slgcp_1 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Release 1.1's tree (built with the data paths in view, at the
# specification's slew aim of 0.18 ns), with the grade's late gates, lead
# placement within 0.03 ns of 0.76 ns and trunk rule, and the early
# leaves delayed. The grade's tree (built without the data paths, a
# buffer at the root) took 3.71 mW in the clock network by sign-off's
# power item in this outline, over the goal of 3.4 mW, and at the
# grade's 0.19 ns aim 3.38 mW with a clk skew of 0.211 ns; release 1.1's
# tree took 3.06 mW with 0.206 ns of skew, its strip and some lane leaves
# early, and with the early leaves delayed before the leads are placed it
# takes 3.14 mW with 0.177 ns of skew on sign-off's parasitics (the
# derivative's trial record, trials T1 to T8)
# The lead is placed on the tree stage's estimates and reads up to 0.09 ns
# longer at slow once routed, on sign-off's parasitics, so it is placed at
# 0.76 ns to land inside the window of 0.7 to 0.9 ns.
export LFVA_SRAM_LEAD         = 0.76
export LFVA_SRAM_LEAD_RANGE   = 0.03
LFVA_CTS_TIMING               = 1
export LFVA_LATE_GATES        = 1
export LFVA_LATE_GATE_CLOCK   = clk
export LFVA_LATE_GATE_MARGIN  = 0.05
export LFVA_LATE_GATE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export LFVA_TRUNK_SPACING     = *2

# A leaf whose registers come in more than 0.07 ns before the clock's
# mean on the tree's estimates gets one cell in front of it, a buffer or
# a delay cell, whichever brings its registers nearest the mean
# (flow/early_leaves.tcl, named in LFVA_CTS_SCRIPTS for the stage's hash).
# Each such cell counts against the tree's 600 cells.
export LFVA_EARLY_LEAVES      = 1
export LFVA_EARLY_LEAF_CLOCK  = clk
export LFVA_EARLY_LEAF_MARGIN = 0.07
export LFVA_EARLY_LEAF_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                                sg13g2_dlygate4sd3_1
LFVA_CTS_SCRIPTS              = $(FLOW_DIR)/early_leaves.tcl

# Every signal port keeps its buffer, as in the grade
export LFVA_KEEP_PORT_BUFFERS = 1

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# Setup target of 0 ns at slow, with 0.2 ns for sign-off's parasitics
export LFVA_ECO_SETUP_MARGIN = 0.2
