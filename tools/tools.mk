# ======================================================================
# tools.mk  Tool commands and options of the flow
# ======================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The ORFS stages run on laypnr, which takes OpenROAD's commands. Its
# databases are its own, so layouts leave it as DEF.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))
ifeq ($(OPENROAD_EXE),)
$(error $(LAYPNR) is not on the PATH)
endif
LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# laypnr draws no pictures, openroad does from a DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# ----------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(LFVA_BUILD))/equivalence
EQUIVALENCE_WALL = 3600

.PHONY: equivalence
equivalence: place
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(LFVA_BUILD)/synth/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(SLOW_LIB_FILES) $(EQUIVALENCE_DIR)/inputs/
	PLACED_ODB=$(LFVA_BUILD)/place/lfva.odb NETLIST=$(EQUIVALENCE_DIR)/inputs/placed.v \
	    $(LAYOUT) $(TOOLS_DIR)/scan_free_netlist.tcl
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    -G TAPS=$(word 2,$(VERILOG_TOP_PARAMS)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/inputs/reference.findings \
	    -o $(EQUIVALENCE_DIR)/inputs/reference.v $(VERILOG_FILES)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'inputs/$(notdir $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 's_axi_aclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: $(EQUIVALENCE_WALL)" \
	    > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQCHECK) --config job.yaml

space := $(subst ,, )
comma := ,

# ----------------------------------------------------------------------
# Tools present on the machine
# ----------------------------------------------------------------------

POPPY ?= poppy

.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
