# ======================================================================
# flow.mk  Synthesis, floorplan and placement stages
# ======================================================================

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
NUM_CORES    ?= 8
export PLATFORM_DIR TECH_LEF SC_LEF NUM_CORES

include $(FLOW_MK_DIR)/config.mk
include $(PROJECT)/tools/tools.mk

STAMPS  = $(LFVA_BUILD)/stamps
RESULTS = $(LFVA_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(LFVA_BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
MODES   = func shift

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(LFVA_BUILD)/orfs \
       LFVA_BUILD=$(LFVA_BUILD) NUM_CORES=$(NUM_CORES)

# Each stage restarts only when the content of its inputs changes. Its
# hash file is rewritten only then, so make sees a new date only then,
# and a later stage hashes the output of the stage before it.
define content_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place FORCE
FORCE:

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_INPUTS = $(VERILOG_FILES) $(wildcard $(PROJECT)/constraints/*.sdc) \
               $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
               $(SLOW_LIB_FILES)

$(STAMPS)/synth.hash: FORCE
	$(call content_hash,synth,$(SYNTH_INPUTS),$(VERILOG_FILES) $(VERILOG_TOP_PARAMS))

# The copied SDC only sources the mode file, which finds its parts beside itself.
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	rm -rf $(LFVA_BUILD)/synth $(RESULTS)/1_*
	mkdir -p $(LFVA_BUILD)/synth $(RESULTS)
	SYNTH_NETLIST=$(SYNTH_NETLIST_FILES) SYNTH_REPORTS=$(LFVA_BUILD)/synth/reports \
	SYNTH_STAGES=$(LFVA_BUILD)/synth/stages \
	    $(SYNTHESIZE) > $(LFVA_BUILD)/synth/synth.log 2>&1 || { tail -20 $(LFVA_BUILD)/synth/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(LFVA_BUILD)/synth/reports/synth_results.txt
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	echo "source $(SDC_FILE)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $(LFVA_BUILD)/synth/lfva.odb
	cp $(RESULTS)/1_synth.sdc $(LFVA_BUILD)/synth/lfva.sdc
	ODB_FILE=$(RESULTS)/1_synth.odb DEF_FILE=$(LFVA_BUILD)/synth/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/synth/def.log
	touch $@

# ----------------------------------------------------------------------
# Floorplan: outline, scan flops, macros, power grid
# ----------------------------------------------------------------------

FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(wildcard $(PROJECT)/constraints/*.sdc) \
                   $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(TOOLS_DIR)/tools.mk \
                   $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/scan_replace.tcl \
                   $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pdn.tcl

$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/synth.done
	$(call content_hash,floorplan,$(FLOORPLAN_INPUTS),$(NUM_CORES))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(LFVA_BUILD)/floorplan $(RESULTS)/2_*
	mkdir -p $(LFVA_BUILD)/floorplan
	cp $(LFVA_BUILD)/synth/lfva.odb $(RESULTS)/1_synth.odb
	cp $(LFVA_BUILD)/synth/lfva.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(LFVA_BUILD)/floorplan/lfva.odb
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(LFVA_BUILD)/floorplan/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/floorplan/def.log
	touch $@

# ----------------------------------------------------------------------
# Placement: scan chains, pins, global and detailed placement, checks
# ----------------------------------------------------------------------

PLACE_INPUTS = $(LFVA_BUILD)/floorplan/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
               $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/scan_stitch.tcl \
               $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/picture.tcl \
               $(wildcard $(PROJECT)/constraints/*.sdc)

$(STAMPS)/place.hash: FORCE | $(STAMPS)/floorplan.done
	$(call content_hash,place,$(PLACE_INPUTS),$(NUM_CORES))

$(STAMPS)/place.done: $(STAMPS)/place.hash
	rm -rf $(LFVA_BUILD)/place
	mkdir -p $(LFVA_BUILD)/place
	rm -f $(RESULTS)/3_* $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc
	cp $(LFVA_BUILD)/floorplan/lfva.odb $(RESULTS)/2_floorplan.odb
	cp $(RESULTS)/2_1_floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(LFVA_BUILD)/place/lfva.odb
	cp $(REPORTS)/scan_chains.rpt $(LFVA_BUILD)/place/scan_chains.rpt
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(LFVA_BUILD)/place/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/place/def.log
	$(foreach mode,$(MODES),PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(PROJECT)/constraints/lfva_$(mode).sdc \
	    CHECK_REPORT=$(LFVA_BUILD)/place/checks_$(mode).rpt $(LAYOUT) $(FLOW_DIR)/checks.tcl &&) true
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb REPORT_DIR=$(LFVA_BUILD)/place/global \
	    $(LAYOUT) $(FLOW_DIR)/report.tcl > $(LFVA_BUILD)/place/report_global.log
	PLACED_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(LFVA_BUILD)/place \
	    $(LAYOUT) $(FLOW_DIR)/report.tcl > $(LFVA_BUILD)/place/report.log
	PLACED_DEF=$(LFVA_BUILD)/place/lfva.def PICTURE_FILE=$(LFVA_BUILD)/place/lfva.png \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(LFVA_BUILD)/place/picture.log
	touch $@
