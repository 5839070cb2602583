# ======================================================================
# flow.mk  Layout stages from synthesis to the final GDS
# ======================================================================

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
NUM_CORES    ?= 8
export PLATFORM_DIR TECH_LEF SC_LEF NUM_CORES

# A speed grade names its own settings, which include release 1.1's and
# change some of them.
LFVA_CONFIG ?= $(FLOW_MK_DIR)/config.mk
include $(LFVA_CONFIG)
include $(PROJECT)/tools/tools.mk

STAMPS  = $(LFVA_BUILD)/stamps
RESULTS = $(LFVA_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(LFVA_BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
MODES   = func shift

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(LFVA_CONFIG) WORK_HOME=$(LFVA_BUILD)/orfs \
       LFVA_BUILD=$(LFVA_BUILD) NUM_CORES=$(NUM_CORES)

# Each stage restarts only when the content of its inputs changes. Its
# hash file is rewritten only then, so make sees a new date only then,
# and a later stage hashes the output of the stage before it.
define content_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route eco final handoff handoff-readback FORCE
FORCE:

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done
handoff:   $(STAMPS)/handoff.done

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_INPUTS = $(VERILOG_FILES) $(wildcard $(PROJECT)/constraints/*.sdc) \
               $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
               $(SLOW_LIB_FILES) \
               $(LFVA_CONFIG)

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
                   $(FLOW_DIR)/db_procs.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pdn.tcl \
                   $(LFVA_CONFIG)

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
               $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/db_procs.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/capture_regions.tcl \
               $(FLOW_DIR)/pins.tcl $(LFVA_PIN_TABLE) $(FLOW_DIR)/global_place_post.tcl \
               $(FLOW_DIR)/reset_tree.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/picture.tcl \
               $(wildcard $(PROJECT)/constraints/*.sdc) \
               $(LFVA_PLACE_SCRIPTS) $(LFVA_CONFIG)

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
	cp $(RESULTS)/3_place.sdc $(LFVA_BUILD)/place/lfva.sdc
	cp $(REPORTS)/scan_chains.rpt $(LFVA_BUILD)/place/scan_chains.rpt
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(LFVA_BUILD)/place/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/place/def.log
	$(foreach mode,$(MODES),PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(PROJECT)/constraints/$(LFVA_SDC_NAME)_$(mode).sdc \
	    CHECK_REPORT=$(LFVA_BUILD)/place/checks_$(mode).rpt $(LAYOUT) $(FLOW_DIR)/checks.tcl &&) true
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb REPORT_DIR=$(LFVA_BUILD)/place/global \
	    $(LAYOUT) $(FLOW_DIR)/report.tcl > $(LFVA_BUILD)/place/report_global.log
	PLACED_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(LFVA_BUILD)/place \
	    $(LAYOUT) $(FLOW_DIR)/report.tcl > $(LFVA_BUILD)/place/report.log
	PLACED_DEF=$(LFVA_BUILD)/place/lfva.def PICTURE_FILE=$(LFVA_BUILD)/place/lfva.png \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(LFVA_BUILD)/place/picture.log
	touch $@

# ----------------------------------------------------------------------
# Clock tree: SRAM clock lead, port budgets, setup and hold repair
# ----------------------------------------------------------------------

STAGE_REPORT = RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(LAYOUT) $(FLOW_DIR)/stage_report.tcl

CTS_INPUTS = $(LFVA_BUILD)/place/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
             $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(FLOW_DIR)/clock_trunk.tcl \
             $(FLOW_DIR)/db_procs.tcl $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/late_gates.tcl \
             $(FLOW_DIR)/via_rc.tcl $(FLOW_DIR)/stage_report.tcl $(wildcard $(PROJECT)/constraints/*.sdc) \
             $(LFVA_CTS_SCRIPTS) $(LFVA_CONFIG)

$(STAMPS)/cts.hash: FORCE | $(STAMPS)/place.done
	$(call content_hash,cts,$(CTS_INPUTS),$(NUM_CORES))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	rm -rf $(LFVA_BUILD)/cts
	mkdir -p $(LFVA_BUILD)/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	cp $(LFVA_BUILD)/place/lfva.odb $(RESULTS)/3_place.odb
	cp $(LFVA_BUILD)/place/lfva.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(LFVA_BUILD)/cts/lfva.odb
	cp $(RESULTS)/4_cts.sdc $(LFVA_BUILD)/cts/lfva.sdc
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$(LFVA_BUILD)/cts/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/cts/def.log
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_SDC=$(RESULTS)/4_cts.sdc STAGE_PARASITICS=placement \
	    REPORT_DIR=$(LFVA_BUILD)/cts $(STAGE_REPORT) > $(LFVA_BUILD)/cts/report.log
	touch $@

# ----------------------------------------------------------------------
# Routing: global route with repair, antennas, detailed route
# ----------------------------------------------------------------------

ROUTE_INPUTS = $(LFVA_BUILD)/cts/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
               $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/route_layers.tcl $(FLOW_DIR)/route_gate.tcl \
               $(FLOW_DIR)/via_rc.tcl $(FLOW_DIR)/stage_report.tcl \
               $(LFVA_CONFIG)

$(STAMPS)/route.hash: FORCE | $(STAMPS)/cts.done
	$(call content_hash,route,$(ROUTE_INPUTS),$(NUM_CORES))

# The gate in route_gate.tcl ends the stage after global routing when
# timing there is out of reach.
$(STAMPS)/route.done: $(STAMPS)/route.hash
	rm -rf $(LFVA_BUILD)/route
	mkdir -p $(LFVA_BUILD)/route/global
	rm -f $(RESULTS)/5_* $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
	cp $(LFVA_BUILD)/cts/lfva.odb $(RESULTS)/4_cts.odb
	cp $(LFVA_BUILD)/cts/lfva.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc STAGE_PARASITICS=global_routing \
	    REPORT_DIR=$(LFVA_BUILD)/route/global $(STAGE_REPORT) > $(LFVA_BUILD)/route/global/report.log
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(LFVA_BUILD)/route/lfva.odb
	cp $(RESULTS)/5_1_grt.sdc $(LFVA_BUILD)/route/lfva.sdc
	cp $(REPORTS)/5_route_drc.rpt $(LFVA_BUILD)/route/drc.rpt
	ODB_FILE=$(RESULTS)/5_2_route.odb DEF_FILE=$(LFVA_BUILD)/route/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/route/def.log
	STAGE_ODB=$(RESULTS)/5_2_route.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc STAGE_PARASITICS=extraction \
	    REPORT_DIR=$(LFVA_BUILD)/route $(STAGE_REPORT) > $(LFVA_BUILD)/route/report.log
	touch $@

# ----------------------------------------------------------------------
# ECO: repair on extracted wires, touched nets routed again
# ----------------------------------------------------------------------

ECO_INPUTS = $(LFVA_BUILD)/route/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
             $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/route_layers.tcl \
             $(FLOW_DIR)/via_rc.tcl $(FLOW_DIR)/stage_report.tcl \
             $(LFVA_CONFIG)

$(STAMPS)/eco.hash: FORCE | $(STAMPS)/route.done
	$(call content_hash,eco,$(ECO_INPUTS),$(NUM_CORES))

$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -rf $(LFVA_BUILD)/eco
	mkdir -p $(LFVA_BUILD)/eco
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc
	cp $(LFVA_BUILD)/route/lfva.odb $(RESULTS)/5_2_route.odb
	cp $(LFVA_BUILD)/route/lfva.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(LFVA_BUILD)/eco/eco.log
	cp $(RESULTS)/5_4_eco.odb $(LFVA_BUILD)/eco/lfva.odb
	cp $(LFVA_BUILD)/route/lfva.sdc $(LFVA_BUILD)/eco/lfva.sdc
	ODB_FILE=$(RESULTS)/5_4_eco.odb DEF_FILE=$(LFVA_BUILD)/eco/lfva.def \
	    $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(LFVA_BUILD)/eco/def.log
	STAGE_ODB=$(RESULTS)/5_4_eco.odb STAGE_SDC=$(LFVA_BUILD)/eco/lfva.sdc STAGE_PARASITICS=extraction \
	    REPORT_DIR=$(LFVA_BUILD)/eco $(STAGE_REPORT) > $(LFVA_BUILD)/eco/report.log
	touch $@

# ----------------------------------------------------------------------
# Final: fill cells, final database, netlist and merged GDS
# ----------------------------------------------------------------------

FINAL_INPUTS = $(LFVA_BUILD)/eco/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
               $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/picture.tcl \
               $(LFVA_CONFIG)

$(STAMPS)/final.hash: FORCE | $(STAMPS)/eco.done
	$(call content_hash,final,$(FINAL_INPUTS),$(NUM_CORES))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	rm -rf $(LFVA_BUILD)/final
	mkdir -p $(LFVA_BUILD)/final
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc
	cp $(LFVA_BUILD)/eco/lfva.odb $(RESULTS)/5_2_route.odb
	cp $(LFVA_BUILD)/eco/lfva.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(LFVA_BUILD)/final/lfva.odb
	cp $(RESULTS)/6_final.def $(LFVA_BUILD)/final/lfva.def
	cp $(RESULTS)/6_final.v   $(LFVA_BUILD)/final/lfva.v
	cp $(RESULTS)/6_final.sdc $(LFVA_BUILD)/final/lfva.sdc
	cp $(RESULTS)/6_final.gds $(LFVA_BUILD)/final/lfva.gds
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SDC=$(RESULTS)/6_final.sdc STAGE_PARASITICS=extraction \
	    REPORT_DIR=$(LFVA_BUILD)/final $(STAGE_REPORT) > $(LFVA_BUILD)/final/report.log
	PLACED_DEF=$(LFVA_BUILD)/final/lfva.def PICTURE_FILE=$(LFVA_BUILD)/final/lfva.png PICTURE_WIDTH=1200 \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(LFVA_BUILD)/final/picture.log
	touch $@

# ----------------------------------------------------------------------
# Hand-off views: GDS, LEF, netlist, SDC, Liberty and SPEF by corner
# ----------------------------------------------------------------------

# The views come from the layout that HANDOFF_FINAL names, built by the
# stage behind HANDOFF_STAMP: release 1.1's final stage unless the
# Makefile names a later layout.
HANDOFF_FINAL ?= $(LFVA_BUILD)/final
HANDOFF_STAMP ?= $(STAMPS)/final.done
HANDOFF = $(LFVA_BUILD)/handoff
HANDOFF_INPUTS = $(HANDOFF_FINAL)/lfva.def $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk \
                 $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_corner.tcl \
                 $(wildcard $(PROJECT)/constraints/*.sdc)

$(STAMPS)/handoff.hash: FORCE | $(HANDOFF_STAMP)
	$(call content_hash,handoff,$(HANDOFF_INPUTS),$(NUM_CORES))

$(STAMPS)/handoff.done: $(STAMPS)/handoff.hash
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FINAL)/lfva.gds $(HANDOFF_FINAL)/lfva.v $(HANDOFF)/
	FINAL_ODB=$(HANDOFF_FINAL)/lfva.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE_SDC=$(SDC_FILE) \
	    $(LAYOUT) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF)/sdc.log
	$(foreach corner,$(CORNERS),FINAL_ODB=$(HANDOFF_FINAL)/lfva.odb HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_CORNER=$(corner) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(LAYOUT) $(FLOW_DIR)/handoff_corner.tcl > $(HANDOFF)/$(corner).log &&) true
	touch $@

# ----------------------------------------------------------------------
# Hand-off views read back: abstract and timing views by corner
# ----------------------------------------------------------------------

READBACK = $(LFVA_BUILD)/readback
READBACK_RUN = HANDOFF_DIR=$(HANDOFF) READBACK_DIR=$(READBACK) LFVA_SDC=$(SDC_FILE) \
               FINAL_DEF=$(HANDOFF_FINAL)/lfva.def FINAL_ODB=$(HANDOFF_FINAL)/lfva.odb \
               $(LAYOUT) $(FLOW_DIR)/handoff_readback.tcl

# Each view and each corner is read in a session of its own.
handoff-readback: $(STAMPS)/handoff.done
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	READBACK_STEP=abstract $(READBACK_RUN) > $(READBACK)/abstract.log; status=$$?; \
	    cat $(READBACK)/abstract.rpt || tail -20 $(READBACK)/abstract.log; \
	    test $$status -eq 0 -a -s $(READBACK)/abstract.rpt
	$(foreach corner,$(CORNERS),READBACK_STEP=view HANDOFF_CORNER=$(corner) $(READBACK_RUN) \
	    > $(READBACK)/view_$(corner).log || { tail -20 $(READBACK)/view_$(corner).log; exit 1; }; \
	    cat $(READBACK)/arcs_$(corner).rpt &&) true
	$(foreach corner,$(CORNERS),READBACK_STEP=block HANDOFF_CORNER=$(corner) $(READBACK_RUN) \
	    > $(READBACK)/block_$(corner).log || { tail -20 $(READBACK)/block_$(corner).log; exit 1; } &&) true
	READBACK_STEP=table $(READBACK_RUN) > $(READBACK)/table.log; status=$$?; \
	    cat $(READBACK)/timing.rpt || tail -20 $(READBACK)/table.log; \
	    test $$status -eq 0 -a -s $(READBACK)/timing.rpt
