# ======================================================================
# checks.mk  Project checks beside the sign-off command
# ======================================================================

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

DEF         ?= build/lfva/final/lfva.def
SYNTH_DEF   ?= build/lfva/synth/lfva.def
ODB         ?= build/lfva/final/lfva.odb
GDS         ?= build/lfva/final/lfva.gds
NETLIST     ?= build/lfva/final/lfva.v
SPEF_DIR    ?= build/signoff/lfva/parasitics
SDC         ?= constraints/lfva_func.sdc
FLOW_CONFIG ?= flow/config.mk
DESIGN_JSON ?= design.json
CLONES      ?= rtl/clones.txt
CHECK_DIR   ?= build/checks

# SCAN_STAGE=unstitched lets a placement from before scan stitching pass
# the chain item, and PLACED=1 lets the lane slack come from a placed DEF.
SCAN_STAGE  ?= stitched
PLACED      ?= 0
THREADS     ?= 4

# Spare cells carry this prefix (spare_ in the 135 MHz grade). The
# floorplan and scan checks list them apart; empty, every cell is logic.
SPARE_PREFIX ?=

# A metal-only ECO lists the spare cells it connects in SPARES_USED, one
# instance a line followed by its function. The floorplan, scan and spare
# checks then count those cells as logic. Empty, no spare cell is used.
SPARES_USED ?=

OPENROAD    ?= openroad
PYTHON      ?= python3
KLAYOUT_PY  ?= $(or $(PYTHON_EXE),python3)

CHECK_SCRIPTS = signoff/scripts
OPENROAD_RUN  = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_ENV    = DEF=$(DEF) ODB=$(ODB) SDC=$(SDC) SPEF_DIR=$(SPEF_DIR) \
                FLOW_CONFIG=$(FLOW_CONFIG) CHECK_DIR=$(CHECK_DIR) OPENROAD_EXE=$(OPENROAD)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

check-floorplan:
	DEF=$(DEF) SYNTH_DEF=$(SYNTH_DEF) FLOW_CONFIG=$(FLOW_CONFIG) SCAN_STAGE=$(SCAN_STAGE) \
	  SPARE_PREFIX=$(SPARE_PREFIX) SPARES_USED=$(SPARES_USED) $(OPENROAD_RUN) $(CHECK_SCRIPTS)/floorplan_check.tcl

check-topmetal2:
	$(KLAYOUT_PY) $(CHECK_SCRIPTS)/topmetal2_check.py --gds $(GDS)

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

check-clocks:
	$(LAYOUT_ENV) $(OPENROAD_RUN) $(CHECK_SCRIPTS)/clock_report.tcl

# LEAD_RANGE bounds each macro's mean lead at slow, where one is derived.
LEAD_RANGE ?=

check-sram-lead:
	$(LAYOUT_ENV) LEAD_RANGE="$(LEAD_RANGE)" $(OPENROAD_RUN) $(CHECK_SCRIPTS)/sram_clock_lead.tcl

check-capture:
	DEF=$(DEF) FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD_RUN) $(CHECK_SCRIPTS)/capture_distance.tcl

# Clock arrivals against a reference layout's clock report, which
# check-clocks writes for each layout into its CHECK_DIR
CLOCK_REFERENCE  ?= build/checks
ARRIVAL_LIMIT_PS ?= 10

# The sinks of one clock leaf net of the layout (DEF) can be left out of
# the limit and listed apart, as where an ECO adds a flop to that leaf.
ARRIVAL_EXCLUDE_NET ?=

check-arrival:
	CLOCK_REFERENCE=$(CLOCK_REFERENCE) CHECK_DIR=$(CHECK_DIR) ARRIVAL_LIMIT_PS=$(ARRIVAL_LIMIT_PS) \
	  ARRIVAL_EXCLUDE_NET='$(ARRIVAL_EXCLUDE_NET)' DEF=$(DEF) $(PYTHON) $(CHECK_SCRIPTS)/arrival_change.py

# The arrival check passes on a layout against itself and fails once its
# arrivals are moved by twice the limit.
check-arrival-selftest:
	rm -rf $(CHECK_DIR)/arrival_selftest
	mkdir -p $(CHECK_DIR)/arrival_selftest
	awk -F '\t' -v shift=$(ARRIVAL_LIMIT_PS) '{ printf "%s\t%.4f\n", $$1, $$2 + 2e-3 * shift }' \
	  $(CLOCK_REFERENCE)/clock_arrivals_slow.tsv > $(CHECK_DIR)/arrival_selftest/clock_arrivals_slow.tsv
	CLOCK_REFERENCE=$(CLOCK_REFERENCE) CHECK_DIR=$(CLOCK_REFERENCE) ARRIVAL_LIMIT_PS=$(ARRIVAL_LIMIT_PS) \
	  $(PYTHON) $(CHECK_SCRIPTS)/arrival_change.py
	! CLOCK_REFERENCE=$(CLOCK_REFERENCE) CHECK_DIR=$(CHECK_DIR)/arrival_selftest ARRIVAL_LIMIT_PS=$(ARRIVAL_LIMIT_PS) \
	  $(PYTHON) $(CHECK_SCRIPTS)/arrival_change.py

check-lane-slack:
	$(LAYOUT_ENV) PLACED=$(PLACED) $(OPENROAD_RUN) $(CHECK_SCRIPTS)/lane_stage_slack.tcl

# Worst paths of the register clock domain at slow and fast; a report,
# not one of CHECKS
register-paths:
	$(LAYOUT_ENV) $(OPENROAD_RUN) $(CHECK_SCRIPTS)/register_paths.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

check-clones:
	NETLIST=$(NETLIST) CLONES=$(CLONES) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(OPENROAD_RUN) $(CHECK_SCRIPTS)/clone_record.tcl

check-latency:
	NETLIST=$(NETLIST) DESIGN_JSON=$(DESIGN_JSON) CHECK_DIR=$(CHECK_DIR) THREADS=$(THREADS) \
	  $(PYTHON) $(CHECK_SCRIPTS)/latency_check.py

check-scan:
	NETLIST=$(NETLIST) CHECK_DIR=$(CHECK_DIR) THREADS=$(THREADS) SPARE_PREFIX=$(SPARE_PREFIX) \
	  SPARES_USED=$(SPARES_USED) $(PYTHON) $(CHECK_SCRIPTS)/scan_shift_sim.py

check-xstate:
	NETLIST=$(NETLIST) CHECK_DIR=$(CHECK_DIR) bash tools/xstate_sim.sh

# ----------------------------------------------------------------------
# All
# ----------------------------------------------------------------------

CHECKS = check-floorplan check-clocks check-sram-lead check-capture check-topmetal2 check-lane-slack \
         check-clones check-latency check-scan check-xstate

checks: $(CHECKS)

.PHONY: checks $(CHECKS) check-arrival check-arrival-selftest

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Groups, share and reach of the spare cells in a layout that has them,
# so SPARE_PREFIX must be given. Release 1.1 has none, so the target is
# not one of CHECKS.
SPARE_LEFS ?= $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

check-spares:
	DEF=$(DEF) SPARE_PREFIX=$(SPARE_PREFIX) SPARES_USED=$(SPARES_USED) LEFS="$(SPARE_LEFS)" \
	  MACRO_HALO=$(LFVA_MACRO_HALO) $(PYTHON) $(CHECK_SCRIPTS)/spare_check.py

.PHONY: check-spares

# ----------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------

# Buffers, inverters and clock gates of the clock trees, from each port in
# TREE_CLOCK_PORTS down to the register and SRAM clock pins. The 600 cells
# are the 135 MHz grade's limit, so the target is not one of CHECKS.
TREE_CLOCK_PORTS ?= clk s_axi_aclk
TREE_CELL_LIMIT  ?= 600
TREE_LIBERTY     ?= $(SLOW_LIB_FILES)

check-tree-cells:
	DEF=$(DEF) LIBERTY="$(TREE_LIBERTY)" CLOCK_PORTS="$(TREE_CLOCK_PORTS)" TREE_CELL_LIMIT=$(TREE_CELL_LIMIT) \
	  $(PYTHON) $(CHECK_SCRIPTS)/tree_cell_check.py

.PHONY: check-tree-cells

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Workload power of the final netlist at typical, from the bench's SAIF,
# with every clock at the period the bench runs it. The limits are the
# 135 MHz grade's goals.
# The cells' typical view is the flow's copy, as sign-off reads it; the
# kit's newer view gave 0.7 mW more switching power on release 1.2.
POWER_LIMIT_MW       ?= 37.0
CLOCK_POWER_LIMIT_MW ?= 3.9
POWER_LIBERTY        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

check-power:
	$(LAYOUT_ENV) NETLIST=$(NETLIST) DESIGN_JSON=$(DESIGN_JSON) THREADS=$(THREADS) \
	  POWER_LIMIT_MW=$(POWER_LIMIT_MW) CLOCK_POWER_LIMIT_MW=$(CLOCK_POWER_LIMIT_MW) CELL_LIBERTY=$(POWER_LIBERTY) \
	  $(PYTHON) $(CHECK_SCRIPTS)/power_estimate.py

.PHONY: check-power
