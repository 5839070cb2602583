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

# laypnr's tree builder takes the slew aim and the skew bound of the
# specification (section 11.5) as options of its own. CTS_ARGS replaces
# the flow's cluster options, so they are given again. LFVA_CTS_TIMING = 0
# builds the tree without looking at the data paths (-no_timing).
export CTS_ARGS = -sink_clustering_size $(LFVA_CTS_SINKS) -sink_clustering_max_diameter $(LFVA_CTS_DIAMETER) \
                  -max_slew $(LFVA_CTS_SLEW) -max_skew $(LFVA_CTS_SKEW) -no_inverters \
                  $(if $(filter 0,$(LFVA_CTS_TIMING)),-no_timing)

# laypnr draws no pictures, openroad does from a DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# ----------------------------------------------------------------------
# Equivalence of a layout's netlist with the RTL
# ----------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down. The
# placed netlist is checked in CI, the final one by make signoff.
EQUIVALENCE_WALL = 3600

# $(1) stage name, $(2) database, $(3) folder
define equivalence_job
	rm -rf $(3)
	mkdir -p $(3)/inputs
	cp -r $(LFVA_BUILD)/synth/stages $(3)/inputs/stages
	$(if $(EXTRA_STAGES),cp -r $(EXTRA_STAGES) $(3)/inputs/stages_extra)
	cp $(SLOW_LIB_FILES) $(3)/inputs/
	PLACED_ODB=$(2) NETLIST=$(3)/inputs/$(1).v STRIP_PREFIX=$(STRIP_PREFIX) RENAME_INSTS='$(RENAME_INSTS)' \
	    $(LAYOUT) $(TOOLS_DIR)/scan_free_netlist.tcl > $(3)/netlist.log
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    -G TAPS=$(word 2,$(VERILOG_TOP_PARAMS)) --remove-port scan_out \
	    --findings $(3)/inputs/reference.findings \
	    -o $(3)/inputs/reference.v $(VERILOG_FILES)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/$(1).v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'inputs/$(notdir $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 's_axi_aclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages'$(if $(EXTRA_STAGES),$(comma) 'inputs/stages_extra')]" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: $(EQUIVALENCE_WALL)" \
	    > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml
endef

.PHONY: equivalence equivalence-final
equivalence: place
	$(call equivalence_job,placed,$(LFVA_BUILD)/place/lfva.odb,$(realpath $(LFVA_BUILD))/equivalence)

equivalence-final: final
	$(call equivalence_job,final,$(LFVA_BUILD)/final/lfva.odb,$(realpath $(LFVA_BUILD))/equivalence-final)

# ECO 1's final netlist against the patched RTL. Its unchanged logic comes
# from release 1.1's synthesis and the patched RTL maps onto the patched
# copy's synthesis, so the stages of both are the hints.
.PHONY: eco1-equivalence-final eco1-equivalence-job
eco1-equivalence-final: eco1 eco1-synth
	$(MAKE) --no-print-directory eco1-equivalence-job STRIP_PREFIX=eco1_ \
	    EXTRA_STAGES=$(ECO1_BUILD)/synth/stages VERILOG_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.v))"

eco1-equivalence-job:
	$(call equivalence_job,final,$(ECO1)/final/lfva.odb,$(realpath $(ECO1))/equivalence-final)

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
