# ======================================================================
# eco1.mk  Functional ECO 1 on the routed release 1.1 block
# ======================================================================

ECO1          = $(PROJECT)/build/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_BUILD    = $(ECO1)/lfva
ECO1_RESULTS  = $(ECO1)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO1_REPORTS  = $(ECO1)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO1_STAMPS   = $(ECO1)/stamps
ECO1_CONFIG   = signoff/lfva_eco1.toml

ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO1)/orfs \
            LFVA_BUILD=$(ECO1_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: eco1-source eco1-synth eco1-patch eco1 eco1-function

eco1-source: $(ECO1_STAMPS)/source.done
eco1-synth:  $(ECO1_STAMPS)/synth.done
eco1-patch:  $(ECO1_STAMPS)/patch.done
eco1:        $(ECO1_STAMPS)/layout.done

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# The RTL, model, testbench, cases and documents are copied and patched.
# The copy's design.json names its files from the project's root, and the
# patched model writes the copy's cases.
ECO1_SOURCES = $(PROJECT)/eco/eco1.patch $(PROJECT)/eco/eco1.mk $(PROJECT)/design.json \
               $(sort $(wildcard $(PROJECT)/rtl/* $(PROJECT)/model/* $(PROJECT)/tb/* $(PROJECT)/doc/*.rst))

$(ECO1_STAMPS)/source.hash: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call content_hash,eco1-source,$(ECO1_SOURCES),$(TAPS))

$(ECO1_STAMPS)/source.done: $(ECO1_STAMPS)/source.hash
	rm -rf $(ECO1_SRC) $(ECO1)/model
	mkdir -p $(ECO1_SRC)/doc $(ECO1_SRC)/tests $(ECO1)/model
	cp -r $(PROJECT)/rtl $(PROJECT)/model $(PROJECT)/tb $(PROJECT)/design.json $(ECO1_SRC)/
	cp $(PROJECT)/doc/*.rst $(ECO1_SRC)/doc/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(PROJECT)/eco/eco1.patch
	sed -i -E -e 's#"((rtl|tb|model|tests|doc)/[^"]*)"#"build/eco1/src/\1"#' \
	    -e 's#\+cases_dir=tests/#+cases_dir=build/eco1/src/tests/#' $(ECO1_SRC)/design.json
	cc -O2 -std=c99 -Wall -Wextra -Werror -o $(ECO1)/model/lfva_cases \
	    $(ECO1_SRC)/model/lfva_model.c $(ECO1_SRC)/model/lfva_cases.c
	$(ECO1)/model/lfva_cases --self-test
	mkdir -p $(ECO1_SRC)/tests/cases
	$(ECO1)/model/lfva_cases $(ECO1_SRC)/tests/cases $(TAPS) > /dev/null
	touch $@

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The flow's own synthesis stage in a build folder of its own. Its stages
# guide the equivalence of the ECO's netlist with the patched RTL.
$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/source.done
	$(MAKE) --no-print-directory synth LFVA_BUILD=$(ECO1_BUILD) \
	    VERILOG_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.v))"
	touch $@

# ----------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------

ECO1_PATCH_INPUTS = $(PROJECT)/eco/eco1_patch.v $(PROJECT)/eco/eco1_patch.sdc \
                    $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FLOW_DIR)/config.mk

$(ECO1_STAMPS)/patch.hash: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call content_hash,eco1-patch,$(ECO1_PATCH_INPUTS),$(NUM_CORES))

$(ECO1_STAMPS)/patch.done: $(ECO1_STAMPS)/patch.hash
	rm -rf $(ECO1)/patch
	mkdir -p $(ECO1)/patch
	DESIGN_NAME=eco1_patch VERILOG_FILES=$(PROJECT)/eco/eco1_patch.v VERILOG_TOP_PARAMS= \
	SDC_FILE=$(PROJECT)/eco/eco1_patch.sdc SYNTH_NETLIST=$(ECO1)/patch/eco1_patch.v \
	SYNTH_REPORTS=$(ECO1)/patch/reports SYNTH_STAGES=$(ECO1)/patch/stages \
	    $(SYNTHESIZE) > $(ECO1)/patch/synth.log 2>&1 || { tail -20 $(ECO1)/patch/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(ECO1)/patch/reports/synth_results.txt
	touch $@

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

ECO1_LAYOUT_INPUTS = $(LFVA_BUILD)/final/lfva.def $(ECO1)/patch/eco1_patch.v \
                     $(LFVA_BUILD)/synth/lfva.v $(PROJECT)/eco/eco1.tcl $(PROJECT)/eco/eco1_cells.tcl \
                     $(PROJECT)/eco/eco1_netlist.tcl $(PROJECT)/eco/eco1_map.tcl $(PROJECT)/eco/eco1.mk \
                     $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(FLOW_DIR)/route_layers.tcl \
                     $(FLOW_DIR)/via_rc.tcl $(FLOW_DIR)/stage_report.tcl $(TOOLS_DIR)/tools.mk

$(ECO1_STAMPS)/layout.hash: FORCE | $(STAMPS)/final.done $(ECO1_STAMPS)/patch.done
	@mkdir -p $(ECO1_STAMPS)
	$(call content_hash,eco1,$(ECO1_LAYOUT_INPUTS),$(NUM_CORES))

$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.hash
	rm -rf $(ECO1)/layout $(ECO1)/final $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1)/orfs/logs
	mkdir -p $(ECO1)/layout $(ECO1)/final $(ECO1_RESULTS)
	cp $(LFVA_BUILD)/final/lfva.odb $(ECO1_RESULTS)/5_eco1_start.odb
	cp $(LFVA_BUILD)/final/lfva.sdc $(ECO1_RESULTS)/5_eco1_start.sdc
	ECO_MAP=$(PROJECT)/eco/eco1_map.tcl ECO_PATCH_NETLIST=$(ECO1)/patch/eco1_patch.v \
	ECO_REPORT_DIR=$(ECO1)/layout \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(PROJECT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 \
	    > $(ECO1)/layout/eco1.log 2>&1 || { tail -30 $(ECO1)/layout/eco1.log; exit 1; }
	cat $(ECO1)/layout/eco1.rpt
	cp $(ECO1_RESULTS)/5_eco1_start.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS_ECO1) do-finish > $(ECO1)/layout/finish.log 2>&1 || { tail -30 $(ECO1)/layout/finish.log; exit 1; }
	$(ORFS_ECO1) do-gds > $(ECO1)/layout/gds.log 2>&1 || { tail -30 $(ECO1)/layout/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final/lfva.odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1)/final/lfva.def
	cp $(ECO1_RESULTS)/6_final.v   $(ECO1)/final/lfva.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1)/final/lfva.sdc
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final/lfva.gds
	STAGE_ODB=$(ECO1_RESULTS)/6_final.odb STAGE_SDC=$(ECO1_RESULTS)/6_final.sdc STAGE_PARASITICS=extraction \
	    REPORT_DIR=$(ECO1)/final $(STAGE_REPORT) > $(ECO1)/final/report.log
	PLACED_DEF=$(ECO1)/final/lfva.def PICTURE_FILE=$(ECO1)/final/lfva.png PICTURE_WIDTH=1200 \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(ECO1)/final/picture.log
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	ECO_MAP=$(PROJECT)/eco/eco1_map.tcl ECO_PATCH_NETLIST=$(ECO1)/patch/eco1_patch.v \
	ECO_SYNTH_ODB=$(LFVA_BUILD)/synth/lfva.odb ECO_NETLIST=$(ECO1)/synth/lfva.v ECO_REPORT_DIR=$(ECO1)/synth \
	    $(LAYOUT) $(PROJECT)/eco/eco1_netlist.tcl > $(ECO1)/synth/netlist.log 2>&1 \
	    || { tail -20 $(ECO1)/synth/netlist.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------
# Project checks on the ECO's layout
# ----------------------------------------------------------------------

# The same checks as for release 1.1, on the ECO's files, and the change
# of every clock arrival against release 1.1's clock report, which make
# signoff writes first into build/checks.
ECO1_CHECK_VARS = DEF=build/eco1/final/lfva.def SYNTH_DEF=build/lfva/synth/lfva.def \
                  ODB=build/eco1/final/lfva.odb GDS=build/eco1/final/lfva.gds \
                  NETLIST=build/eco1/final/lfva.v SPEF_DIR=build/signoff/lfva_eco1/parasitics \
                  DESIGN_JSON=build/eco1/src/design.json CLONES=build/eco1/src/rtl/clones.txt \
                  XSTATE_BENCH=build/eco1/src/tb/lfva_xstate_tb.sv CHECK_DIR=build/checks/eco1 \
                  CLOCK_REFERENCE=build/checks ARRIVAL_LIMIT_PS=10 REGISTER_PREFIX=eco1_

# The arrival check follows the clock report, which writes the arrivals.
ECO1_CHECKS = $(addprefix eco1-,$(CHECKS)) eco1-check-latency-fill eco1-check-arrival-selftest \
              eco1-check-arrival

.PHONY: eco1-checks $(ECO1_CHECKS)
eco1-checks: $(ECO1_CHECKS)

$(filter-out eco1-check-latency-fill,$(ECO1_CHECKS)): eco1-%:
	$(MAKE) --no-print-directory $* $(ECO1_CHECK_VARS)

# The workload's latency with fill on, on the patched RTL and the routed
# netlist
eco1-check-latency-fill:
	$(MAKE) --no-print-directory check-latency $(ECO1_CHECK_VARS) CHECK_DIR=build/checks/eco1/fill \
	    BENCH_ARGS="+test=workload +fill=1"

# ----------------------------------------------------------------------
# Function of the patched copy, and reports of the ECO's layout
# ----------------------------------------------------------------------

# CI runs these on an empty build folder, so the copy is built first.
eco1-function: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco1-function

eco1-reports:
	$(MAKE) --no-print-directory clock-tree-report LFVA_BUILD=$(ECO1) SIGNOFF_RUN=$(PROJECT)/build/signoff/lfva_eco1
	$(MAKE) --no-print-directory eco1-ir-estimate
	$(MAKE) --no-print-directory handoff-readback
	$(MAKE) --no-print-directory capture-timing CAPTURE_CONFIG=$(ECO1_CONFIG) CAPTURE_NAME=capture_eco1

eco1-ir-estimate: eco1
	$(MAKE) --no-print-directory ir-estimate-run LFVA_BUILD=$(ECO1) \
	    IR_POWER=$(PROJECT)/build/signoff/lfva_eco1/power/instances.tsv

eco1-summary:
	RUN_DIR=build/signoff/lfva_eco1 CHECK_LOGS=build/checks/eco1 $(PYTHON) flow/run_summary.py

.PHONY: eco1-reports eco1-ir-estimate eco1-summary
