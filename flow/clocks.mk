# ======================================================================
# clocks.mk  Clock tree report of the final layout
# ======================================================================

CLOCK_REPORT_DIR = $(LFVA_BUILD)/final/clock_tree
SIGNOFF_RUN      = $(PROJECT)/build/signoff/lfva
POWER_FILE       = $(SIGNOFF_RUN)/power/instances.tsv

# Sign-off names its parasitics after the standard cells' corner, such
# as slow_1p08V_125C.
clock_corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $($(1)_LIB_FILES))))

# The sign-off run's SPEF is used where it exists. It must belong to the
# same layout, which the report checks on the clock nets.
define clock_corner_report
	spef=$(SIGNOFF_RUN)/parasitics/$(call clock_corner_name,$(2)).spef; \
	    test -f $$spef || spef=extraction; \
	    CLOCK_ODB=$(LFVA_BUILD)/final/lfva.odb CLOCK_SDC=$(SDC_FILE) \
	    CLOCK_CORNER=$(1) CLOCK_PARASITICS=$$spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    POWER_FILE=$(POWER_FILE) REPORT_DIR=$(CLOCK_REPORT_DIR) \
	    $(LAYOUT) $(FLOW_DIR)/clock_tree_report.tcl > $(CLOCK_REPORT_DIR)/$(1).log \
	    || { tail -5 $(CLOCK_REPORT_DIR)/$(1).log; exit 1; }
endef

.PHONY: clock-tree-report
clock-tree-report:
	@for file in $(LFVA_BUILD)/final/lfva.odb $(POWER_FILE); do \
	    test -f $$file || { echo "missing: $$file"; exit 1; }; \
	done
	rm -rf $(CLOCK_REPORT_DIR)
	mkdir -p $(CLOCK_REPORT_DIR)
	$(call clock_corner_report,slow,SLOW)
	$(call clock_corner_report,fast,FAST)
	cd $(CLOCK_REPORT_DIR) && for part in tree insertion_slow insertion_fast power; do \
	    cat $$part.rpt; echo; done > clock_tree.rpt
	cat $(CLOCK_REPORT_DIR)/clock_tree.rpt

# ----------------------------------------------------------------------
# Figures of the tree derivation
# ----------------------------------------------------------------------

TYP_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: clock-plan
clock-plan: place
	python3 $(FLOW_DIR)/clock_plan.py $(LFVA_BUILD)/place/lfva.def \
	    $(firstword $(SLOW_LIB_FILES)) $(TYP_STDCELL_LIB)

# ----------------------------------------------------------------------
# Capacitance and coupling of the clock trunk
# ----------------------------------------------------------------------

TRUNK_DEF    = $(LFVA_BUILD)/final/lfva.def
TRUNK_SPEF   = $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
TRUNK_REPORT = $(LFVA_BUILD)/final/trunk_coupling.rpt

# The old report is removed first, so that a failed run leaves none.
.PHONY: trunk-coupling
trunk-coupling:
	rm -f $(TRUNK_REPORT)
	mkdir -p $(dir $(TRUNK_REPORT))
	python3 $(FLOW_DIR)/trunk_coupling.py $(TRUNK_DEF) $(TRUNK_SPEF) --report $(TRUNK_REPORT)
