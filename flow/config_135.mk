# ======================================================================
# config_135.mk  Settings of the 135 MHz grade, by stage
# ======================================================================

# The grade is built by the flow's own stages with release 1.1's settings
# and the changes below. Their derivations are in the grade's document.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Release 1.2's function: the patched copy of the sources (eco1-source),
# and the mode files constraints/lfva_135_func.sdc and lfva_135_shift.sdc
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/build/eco1/src/rtl/*.v))
LFVA_SDC_NAME        = lfva_135

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Every pin is placed from the table taken from release 1.2's final
# layout, since the pin placer would pick new slots from a new placement.
export LFVA_PIN_TABLE = $(FLOW_DIR)/lfva135_pins.tsv

# The reset tree and the spare cells join the globally placed cells.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# rst_n and s_axi_aresetn reach their reset pins in shift through trees of
# buffers built from the register placement, in groups of up to 7 sinks
export LFVA_RESET_TREE = 1

# Spare groups of 13 cells at a pitch of 220 um over the strip and the
# lane columns
export LFVA_SPARE_PREFIX = spare_
export LFVA_SPARE_PITCH  = 220
export LFVA_SPARE_CELLS  = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 \
                           sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_buf_2 1 sg13g2_sdfrbp_1 2 \
                           sg13g2_slgcp_1 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The lead is placed within 0.03 ns of 0.80 ns on the tree's estimates.
# On the tree built without the data paths and delayed at its root,
# routing and sign-off's parasitics added 0.013 to 0.066 ns to the placed
# leads (0.82 to 0.88 ns placed, 0.84 to 0.93 ns on sign-off's
# parasitics), since the flops' tree has the longer wires, so the leads
# keep to 0.7 to 0.9 ns
export LFVA_SRAM_LEAD       = 0.80
export LFVA_SRAM_LEAD_RANGE = 0.03

# A slew aim of 0.19 ns at slow in place of 0.18 ns: at 0.18 ns the tree
# builder, which spends drive on the timing of the faster clock, built
# the tree of 599 buffers with 228 sg13g2_buf_8 and 70 sg13g2_buf_16 in
# trial runs, 4.9 mW at 7.40 ns; at 0.19 ns it built 555 buffers, 3.8 mW
LFVA_CTS_SLEW = 0.19

# The tree is built without looking at the data paths. With the register
# clock timed at 14.80 ns, the builder spent drive on them: 22
# sg13g2_buf_16 and 120 sg13g2_buf_8 against release 2.0's 12 and 64, and
# 4.28 mW in the clock network by sign-off's power item, against 3.87 mW
# built without them (trials, runs record of release 2.1)
LFVA_CTS_TIMING = 0

# One sg13g2_buf_4 between the clock port's net and the tree's first
# buffer. The tree built without the data paths brings the registers in
# at 1.55 ns, and no chain from the macros' branch then reaches lane 2's
# macros, 2,000 um from the root, with their lead and an input slew
# within 0.25 ns (0.45 ns on the direct wire). The buffer moves every
# register 0.16 ns later and leaves the macros' branch where it is.
export LFVA_TREE_ROOT_DELAY = sg13g2_buf_4

# A clock gate whose registers arrive more than 0.05 ns after the clock's
# mean on the tree's estimates leaves its net for a tap earlier by the
# difference, through one or two buffers of its own (the rebuild's record,
# section 5)
export LFVA_LATE_GATES        = 1
export LFVA_LATE_GATE_CLOCK   = clk
export LFVA_LATE_GATE_MARGIN  = 0.05
export LFVA_LATE_GATE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Double spacing on every trunk net of the clock trees, for all layers
export LFVA_TRUNK_SPACING = *2

# Every signal port keeps its buffer, which setup repair at global routing
# took from the tight tile_sof and tile_eol inputs in trial runs
export LFVA_KEEP_PORT_BUFFERS = 1

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# Setup target of 0 ns at slow, with 0.2 ns for sign-off's parasitics
export LFVA_ECO_SETUP_MARGIN = 0.2
