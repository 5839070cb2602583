# ======================================================================
# config.mk  ORFS design settings of the flat lfva block
# ======================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/..)
LFVA_BUILD ?= $(PROJECT)/build/lfva

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = lfva
export DESIGN_NICKNAME    = lfva
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT)/rtl/*.v))
export VERILOG_TOP_PARAMS = TAPS 4
# A speed grade names its own mode files, constraints/NAME_func.sdc and
# NAME_shift.sdc; release 1.1 builds with lfva.
LFVA_SDC_NAME            ?= lfva
export SDC_FILE           = $(PROJECT)/constraints/$(LFVA_SDC_NAME)_func.sdc
export SYNTH_NETLIST_FILES = $(LFVA_BUILD)/synth/lfva.v

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS   = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Scan twins and delay cells are placed by the flow, never by synthesis.
export SYNTH_DONT_USE   = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                          sg13g2_sdf* sg13g2_dlygate*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS  = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = $(LFVA_MACRO_HALO) $(LFVA_MACRO_HALO)
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# The outline is frozen with the RTL. It is the one that floorplan.tcl
# derived from the netlist at 53% utilization with the macros counted,
# 4:1, with a margin of 10.08 um for the pins. floorplan.tcl keeps it.
export DIE_AREA            = 0 0 3113.76 797.58
export CORE_AREA           = 10.08 11.34 3103.68 786.24

# Outline rules read by floorplan.tcl, macros.tcl, pins.tcl and the checks
export LFVA_UTILIZATION    = 0.53
export LFVA_ASPECT         = 4.0
export LFVA_CORE_MARGIN    = 10.08
export LFVA_CONTROL_STRIP  = 400.0
export LFVA_MACRO_HALO     = 10.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/capture_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export LFVA_CAPTURE_BAND             = 30.0
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal4
export PLACE_PINS_ARGS               = -min_distance 4 -min_distance_in_tracks

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The specification derives the clustering from the placed sinks (Clocks
# and clock tree, tree derivation), and clock_plan.py prints its figures:
# leaves of up to 8 sinks, the fanout limit, in clusters of up to 120 um,
# at a slew aim of 0.18 ns at slow (about 0.12 ns at typical, where
# sign-off's limit is 0.15 ns). The tree holds buffers only, because an
# inverter has two to three times the input capacitance of a buffer of
# the same drive, and every net of a tree of buffers can serve as a
# macro's tap. The skew bound keeps the tree builder from spending skew on
# timing. The tree builder's options for these are in the tools' include.
LFVA_CTS_SINKS    = 8
LFVA_CTS_DIAMETER = 120
LFVA_CTS_SLEW     = 0.18
LFVA_CTS_SKEW     = 0.08
LFVA_CTS_TIMING   = 1
export CTS_CLUSTER_SIZE     = $(LFVA_CTS_SINKS)
export CTS_CLUSTER_DIAMETER = $(LFVA_CTS_DIAMETER)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1
export LFVA_SDC               = $(SDC_FILE)

# SRAM clock lead, late arrivals at slow, read by cts_post.tcl
export LFVA_SRAM_LEAD          = 0.8
export LFVA_SRAM_LEAD_RANGE    = 0.1
export LFVA_SRAM_CLOCK_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export LFVA_SRAM_CHAIN_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export LFVA_SRAM_ROOT_BUFFER   = sg13g2_buf_16
export LFVA_SRAM_TAP_SLEW      = 0.25
export LFVA_SRAM_STAGE_LENGTH  = 700
export LFVA_CLOCK_GATE_CELLS   = sg13g2_slgcp_*

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_gate.tcl
export LFVA_ROUTE_SLACK_LIMIT = 0.1
# Setup target of +0.75 ns at slow (release 1.1) and 0.05 ns for sign-off's
# parasitics, read by eco.tcl only
export LFVA_ECO_SETUP_MARGIN  = 0.8
# Antenna ratios repaired down to 80% of the limit, read by eco.tcl
export LFVA_ANTENNA_MARGIN    = 20
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
