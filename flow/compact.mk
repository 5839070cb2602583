# ======================================================================
# compact.mk  Build, checks and sign-off of the compact derivative
# ======================================================================

# The compact derivative is release 2.2's function with ECO 3's mend of
# the write-behind-read ready, built afresh from synthesis to GDS at the
# specification's clocks in a smaller outline. Its sources are the
# committed sources with ECO 1's, ECO 2's and then ECO 3's patch, in a copy
# of their own, and it runs the flow's own stages in a build folder of its
# own with the settings of flow/config_compact.mk.

CPT         = $(PROJECT)/build/compact
CPT_SRC     = $(CPT)/src
CPT_STAMPS  = $(CPT)/stamps
CPT_BUILD   = $(CPT)/lfva
CPT_CONFIG  = $(FLOW_DIR)/config_compact.mk
CPT_VARS    = LFVA_BUILD=$(CPT_BUILD) LFVA_CONFIG=$(CPT_CONFIG)
CPT_SIGNOFF = signoff/lfva_compact.toml
CPT_DESIGN  = $(CPT_SRC)/lfva_compact.design.json

.PHONY: compact-source
compact-source: $(CPT_STAMPS)/source.done

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# Made afresh from the committed sources, so the copies that the grade,
# ECO 1 and ECO 2 build from are never touched. The patched design file
# keeps the specification's clocks and names the copy's files and the
# derivative's settings.
CPT_SOURCES = $(PROJECT)/eco/eco1.patch $(PROJECT)/eco/eco2.patch $(PROJECT)/eco/eco3.patch $(PROJECT)/flow/compact.mk \
              $(PROJECT)/design.json \
              $(sort $(wildcard $(PROJECT)/rtl/* $(PROJECT)/model/* $(PROJECT)/tb/* $(PROJECT)/doc/*.rst))

$(CPT_STAMPS)/source.hash: FORCE
	@mkdir -p $(CPT_STAMPS)
	$(call content_hash,compact-source,$(CPT_SOURCES),$(TAPS))

$(CPT_STAMPS)/source.done: $(CPT_STAMPS)/source.hash
	rm -rf $(CPT_SRC) $(CPT)/model
	mkdir -p $(CPT_SRC)/doc $(CPT_SRC)/tests $(CPT)/model
	cp -r $(PROJECT)/rtl $(PROJECT)/model $(PROJECT)/tb $(PROJECT)/design.json $(CPT_SRC)/
	cp $(PROJECT)/doc/*.rst $(CPT_SRC)/doc/
	patch -p1 -s --no-backup-if-mismatch -d $(CPT_SRC) < $(PROJECT)/eco/eco1.patch
	patch -p1 -s --no-backup-if-mismatch -d $(CPT_SRC) < $(PROJECT)/eco/eco2.patch
	patch -p1 -s --no-backup-if-mismatch -d $(CPT_SRC) < $(PROJECT)/eco/eco3.patch
	sed -E -e 's#"((rtl|tb|model|tests|doc)/[^"]*)"#"build/compact/src/\1"#' \
	    -e 's#\+cases_dir=tests/#+cases_dir=build/compact/src/tests/#' \
	    -e 's#"flow/config\.mk"#"flow/config_compact.mk"#' $(CPT_SRC)/design.json > $(CPT_DESIGN)
	test $$(grep -c -e '"build/compact/src/' -e 'flow/config_compact.mk' -e '"period_ns": 8.51' \
	    -e '"period_ns": 17.02' -e 'constraints/lfva_func.sdc' $(CPT_DESIGN)) -eq 24
	cc -O2 -std=c99 -Wall -Wextra -Werror -o $(CPT)/model/lfva_cases \
	    $(CPT_SRC)/model/lfva_model.c $(CPT_SRC)/model/lfva_cases.c
	$(CPT)/model/lfva_cases --self-test
	mkdir -p $(CPT_SRC)/tests/cases
	$(CPT)/model/lfva_cases $(CPT_SRC)/tests/cases $(TAPS) > /dev/null
	touch $@

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

CPT_STAGES = synth floorplan place cts route eco final

.PHONY: $(addprefix compact-,$(CPT_STAGES))
$(addprefix compact-,$(CPT_STAGES)): compact-%: compact-source
	$(MAKE) --no-print-directory $* $(CPT_VARS)

# Figures of the outline's derivation from release 1.2's final layout
# (the derivative's document, section 2) and from the derivative's own
.PHONY: compact-plan compact-plan-release
compact-plan-release: eco1
	$(PYTHON) $(FLOW_DIR)/compact_plan.py build/eco1/final/lfva.def $(SC_LEF) $(ADDITIONAL_LEFS)

compact-plan: compact-final
	$(PYTHON) $(FLOW_DIR)/compact_plan.py $(CPT_BUILD)/final/lfva.def $(SC_LEF) $(ADDITIONAL_LEFS)

# ----------------------------------------------------------------------
# Project checks on the derivative's layout
# ----------------------------------------------------------------------

# The grade's checks on the derivative's files and settings: spare cells
# read apart, the latency with fill on, the spare cells' own check, the
# tree's cell count and the workload power at release 1.2's targets.
CPT_CHECK_VARS = DEF=build/compact/lfva/final/lfva.def SYNTH_DEF=build/compact/lfva/synth/lfva.def \
                 ODB=build/compact/lfva/final/lfva.odb GDS=build/compact/lfva/final/lfva.gds \
                 NETLIST=build/compact/lfva/final/lfva.v SPEF_DIR=build/signoff/lfva_compact/parasitics \
                 SDC=constraints/lfva_func.sdc FLOW_CONFIG=flow/config_compact.mk \
                 DESIGN_JSON=$(CPT_DESIGN) CLONES=build/compact/src/rtl/clones.txt \
                 XSTATE_BENCH=build/compact/src/tb/lfva_xstate_tb.sv CHECK_DIR=build/checks/lfva_compact \
                 SPARE_PREFIX=spare_ SPARES_USED= LEAD_RANGE="0.7 0.9" \
                 POWER_LIMIT_MW=31.6 CLOCK_POWER_LIMIT_MW=3.4

CPT_CHECKS = $(addprefix compact-,$(CHECKS)) compact-check-latency-fill compact-check-spares \
             compact-check-tree-cells compact-check-power

.PHONY: compact-checks $(CPT_CHECKS)
compact-checks: $(CPT_CHECKS)

$(filter-out compact-check-latency-fill,$(CPT_CHECKS)): compact-%:
	$(MAKE) --no-print-directory $* $(CPT_CHECK_VARS)

compact-check-latency-fill:
	$(MAKE) --no-print-directory check-latency $(CPT_CHECK_VARS) CHECK_DIR=build/checks/lfva_compact/fill \
	    BENCH_ARGS="+test=workload +fill=1"

# ----------------------------------------------------------------------
# Function, equivalence and the early checks
# ----------------------------------------------------------------------

.PHONY: compact-function compact-early compact-ci-floorplan compact-equivalence compact-equivalence-final

# CI runs these on an empty build folder, so the copy is built first.
compact-function: compact-source
	$(SIGNOFF) run $(CPT_SIGNOFF) -j $(JOBS) --only lock,design,bench --out build/signoff/compact-function

compact-early: compact-place
	$(SIGNOFF) run $(CPT_SIGNOFF) -j $(JOBS) --early $(CPT_BUILD)/place/lfva.def --out build/signoff/compact-early

compact-ci-floorplan: compact-place
	$(MAKE) --no-print-directory check-floorplan $(CPT_CHECK_VARS) DEF=build/compact/lfva/place/lfva.def

# The derivative's netlists against the patched RTL, guided by its own
# synthesis. The spare cells drive nothing, so the equivalence drops them
# with the fill cells.
compact-equivalence: compact-place
	$(MAKE) --no-print-directory equivalence $(CPT_VARS)

compact-equivalence-final: compact-final
	$(MAKE) --no-print-directory equivalence-final $(CPT_VARS)

# ----------------------------------------------------------------------
# Reports, hand-off views and the run's summary
# ----------------------------------------------------------------------

.PHONY: compact-reports compact-handoff compact-handoff-readback compact-summary compact-picture
CPT_POWER = $(PROJECT)/build/checks/lfva_compact/power/instances.tsv
CPT_HANDOFF_VARS = $(CPT_VARS) HANDOFF_FINAL=$(CPT_BUILD)/final HANDOFF_STAMP=$(CPT_BUILD)/stamps/final.done

compact-reports:
	$(MAKE) --no-print-directory clock-tree-report $(CPT_VARS) SIGNOFF_RUN=$(PROJECT)/build/signoff/lfva_compact
	$(MAKE) --no-print-directory ir-estimate-run $(CPT_VARS) IR_POWER=$(CPT_POWER)
	$(MAKE) --no-print-directory compact-handoff-readback
	$(MAKE) --no-print-directory capture-timing $(CPT_VARS) CAPTURE_CONFIG=$(CPT_SIGNOFF) \
	    CAPTURE_NAME=capture_compact
	$(MAKE) --no-print-directory compact-plan

compact-handoff: compact-final
	$(MAKE) --no-print-directory handoff $(CPT_HANDOFF_VARS)

compact-handoff-readback: compact-final
	$(MAKE) --no-print-directory handoff-readback $(CPT_HANDOFF_VARS)

# make handoff writes the derivative's views beside those of the releases.
ifeq ($(LFVA_CONFIG),$(FLOW_DIR)/config.mk)
handoff: compact-handoff
endif

compact-summary:
	RUN_DIR=build/signoff/lfva_compact CHECK_LOGS=build/checks/lfva_compact $(PYTHON) flow/run_summary.py

# The README's picture of the derivative
compact-picture: compact-final
	PLACED_DEF=$(CPT_BUILD)/final/lfva.def PICTURE_FILE=$(PROJECT)/doc/compact_layout.png PICTURE_WIDTH=900 \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(CPT_BUILD)/final/readme_picture.log

# ----------------------------------------------------------------------
# Mutant patches of the derivative
# ----------------------------------------------------------------------

# ECO 2's mutant patches name the files of ECO 2's copy; the derivative's
# copies name its own. The committed copies are written here, and
# compact-fault-patches-check compares them with a fresh writing.
CPT_FAULT_DIR = tests/faults/compact
CPT_FAULTS    = lock_never_set lock_coef_open lock_core_reset lock_refused_write rev_wrong framing_pending

define compact_fault_patches
	mkdir -p $(1)
	for name in $(CPT_FAULTS); do \
	    { echo "Generated by make compact-fault-patches from tests/faults/eco2_$$name.patch. Do not edit."; \
	      sed -e 's#build/eco2/src/#build/compact/src/#g' tests/faults/eco2_$$name.patch; } \
	        > $(1)/compact_$$name.patch; \
	done
endef

.PHONY: compact-fault-patches compact-fault-patches-check
compact-fault-patches:
	$(call compact_fault_patches,$(CPT_FAULT_DIR))

compact-fault-patches-check:
	rm -rf build/compact-faults
	$(call compact_fault_patches,build/compact-faults)
	diff -r $(CPT_FAULT_DIR) build/compact-faults

# The pin list of the integration notes, doc/compact_pins.rst, from the
# hand-off abstract
.PHONY: compact-pin-table
compact-pin-table: compact-handoff
	$(PYTHON) $(FLOW_DIR)/pin_table.py $(CPT_BUILD)/handoff/lfva.lef --out doc/compact_pins.rst \
	    --title "Adze-LFVA compact derivative pin positions" --target "make compact-handoff"

# Release 1.2's pin order on the compact outline, flow/compact_pins.tsv,
# written from release 1.2's pin table with the derivative's outline. The
# derivative's settings do not use it yet (the compact derivative's trial
# record, section 4).
.PHONY: compact-pin-order compact-pin-order-run
compact-pin-order:
	$(MAKE) --no-print-directory compact-pin-order-run $(CPT_VARS) PIN_ORDER_OUT=$(FLOW_DIR)/compact_pins.tsv

compact-pin-order-run:
	$(PYTHON) $(FLOW_DIR)/compact_pin_table.py $(FLOW_DIR)/lfva135_pins.tsv $(PIN_ORDER_OUT) \
	    --die $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA)) --core $(word 1,$(CORE_AREA)) $(word 3,$(CORE_AREA)) \
	    --strip $(LFVA_CONTROL_STRIP) --halo $(LFVA_MACRO_HALO) --macro-lef $(PLATFORM_DIR)/lef/$(SRAM).lef
