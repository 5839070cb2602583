# ======================================================================
# lfva135.mk  Build, checks and sign-off of the 135 MHz grade
# ======================================================================

# The grade is release 1.2's function (release 1.1's sources with ECO 1's
# patch, the patched copy that eco1-source makes) built afresh from
# synthesis to GDS at a core period of 7.40 ns, in release 1.2's outline
# and at its pins. It runs the flow's own stages in a build folder of its
# own.

G135          = $(PROJECT)/build/lfva135
G135_BUILD    = $(G135)/lfva

# The settings by stage are in flow/config_135.mk.
G135_CONFIG = $(FLOW_DIR)/config_135.mk
G135_VARS   = LFVA_BUILD=$(G135_BUILD) LFVA_CONFIG=$(G135_CONFIG)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

G135_STAGES = synth floorplan place cts route eco final

.PHONY: $(addprefix g135-,$(G135_STAGES))
$(addprefix g135-,$(G135_STAGES)): g135-%: eco1-source
	$(MAKE) --no-print-directory $* $(G135_VARS)

# ----------------------------------------------------------------------
# Project checks on the grade's layout
# ----------------------------------------------------------------------

# The checks of release 1.1 on the grade's files and settings, with the
# spare cells read apart, the latency with fill on, the spare cells' own
# check and the workload power, which sign-off gives no figure of for the
# grade (signoff/pending), and the cell count of the clock trees. The
# released grade uses no spare cell, and SPARES_USED is passed on so that
# a list given on the command line reaches the checks.
G135_CHECK_VARS = DEF=build/lfva135/lfva/final/lfva.def SYNTH_DEF=build/lfva135/lfva/synth/lfva.def \
                  ODB=build/lfva135/lfva/final/lfva.odb GDS=build/lfva135/lfva/final/lfva.gds \
                  NETLIST=build/lfva135/lfva/final/lfva.v SPEF_DIR=build/signoff/lfva_135/parasitics \
                  SDC=constraints/lfva_135_func.sdc FLOW_CONFIG=flow/config_135.mk \
                  DESIGN_JSON=signoff/lfva_135.design.json CLONES=build/eco1/src/rtl/clones.txt \
                  XSTATE_BENCH=build/eco1/src/tb/lfva_xstate_tb.sv CHECK_DIR=build/checks/lfva_135 \
                  SPARE_PREFIX=$(G135_SPARE_PREFIX) SPARES_USED=$(SPARES_USED) LEAD_RANGE="0.7 0.9"
G135_SPARE_PREFIX = spare_

G135_CHECKS = $(addprefix g135-,$(CHECKS)) g135-check-latency-fill g135-check-spares g135-check-tree-cells \
              g135-check-power

.PHONY: g135-checks $(G135_CHECKS)
g135-checks: $(G135_CHECKS)

$(filter-out g135-check-latency-fill,$(G135_CHECKS)): g135-%:
	$(MAKE) --no-print-directory $* $(G135_CHECK_VARS)

g135-check-latency-fill:
	$(MAKE) --no-print-directory check-latency $(G135_CHECK_VARS) CHECK_DIR=build/checks/lfva_135/fill \
	    BENCH_ARGS="+test=workload +fill=1"

# ----------------------------------------------------------------------
# Function, equivalence and the early checks
# ----------------------------------------------------------------------

G135_SIGNOFF = signoff/lfva_135.toml

# The grade's design file names the patched copy, which CI builds first.
.PHONY: g135-function g135-early g135-ci-floorplan g135-equivalence g135-equivalence-final
g135-function: eco1-source
	$(SIGNOFF) run $(G135_SIGNOFF) -j $(JOBS) --only lock,design,bench --out build/signoff/g135-function

g135-early: g135-place
	$(SIGNOFF) run $(G135_SIGNOFF) -j $(JOBS) --early build/lfva135/lfva/place/lfva.def --out build/signoff/g135-early

g135-ci-floorplan: g135-place
	$(MAKE) --no-print-directory check-floorplan $(G135_CHECK_VARS) DEF=build/lfva135/lfva/place/lfva.def

# The grade's netlists against the patched RTL. The spare cells drive
# nothing, so the equivalence drops them with the fill cells.
g135-equivalence: g135-place
	$(MAKE) --no-print-directory equivalence $(G135_VARS)

g135-equivalence-final: g135-final
	$(MAKE) --no-print-directory equivalence-final $(G135_VARS)

# ----------------------------------------------------------------------
# Reports, hand-off views and the run's summary
# ----------------------------------------------------------------------

.PHONY: g135-reports g135-handoff g135-handoff-readback g135-summary
# The clock tree report takes sign-off's power of each instance. The IR
# estimate, a cross-check of sign-off's ir item, takes the project's own
# power check (g135-check-power).
G135_POWER = $(PROJECT)/build/checks/lfva_135/power/instances.tsv

g135-reports: g135-register-paths
	$(MAKE) --no-print-directory clock-tree-report $(G135_VARS) SIGNOFF_RUN=$(PROJECT)/build/signoff/lfva_135
	$(MAKE) --no-print-directory ir-estimate-run $(G135_VARS) IR_POWER=$(G135_POWER)
	$(MAKE) --no-print-directory g135-handoff-readback
	$(MAKE) --no-print-directory capture-timing $(G135_VARS) CAPTURE_CONFIG=$(G135_SIGNOFF) \
	    CAPTURE_NAME=capture_135

# The register domain's worst paths on sign-off's parasitics, with
# s_axi_aclk at the SDC's 14.80 ns and at the specification's 17.02 ns
# (a copy of the constraints with that period)
G135_REGISTER_DIR = build/checks/lfva_135/register
G135_SPEC_SDC     = $(G135_REGISTER_DIR)/constraints/lfva_135_func.sdc

.PHONY: g135-register-paths
g135-register-paths:
	rm -rf $(G135_REGISTER_DIR)
	mkdir -p $(G135_REGISTER_DIR)/constraints
	cp constraints/*.sdc $(G135_REGISTER_DIR)/constraints/
	sed -i 's/^set register_period .*/set register_period 17.02/' $(G135_SPEC_SDC)
	test $$(grep -c '^set register_period 17.02$$' $(G135_SPEC_SDC)) -eq 1
	$(MAKE) --no-print-directory register-paths $(G135_CHECK_VARS) CHECK_DIR=$(G135_REGISTER_DIR)/sdc \
	    > $(G135_REGISTER_DIR)/register_14p80.rpt
	$(MAKE) --no-print-directory register-paths $(G135_CHECK_VARS) CHECK_DIR=$(G135_REGISTER_DIR)/specification \
	    SDC=$(G135_SPEC_SDC) > $(G135_REGISTER_DIR)/register_17p02.rpt
	grep -h -A6 '^Summary' $(G135_REGISTER_DIR)/register_14p80.rpt $(G135_REGISTER_DIR)/register_17p02.rpt

G135_HANDOFF_VARS = $(G135_VARS) HANDOFF_FINAL=$(G135_BUILD)/final HANDOFF_STAMP=$(G135_BUILD)/stamps/final.done

g135-handoff: g135-final
	$(MAKE) --no-print-directory handoff $(G135_HANDOFF_VARS)

g135-handoff-readback: g135-final
	$(MAKE) --no-print-directory handoff-readback $(G135_HANDOFF_VARS)

# make handoff writes the grade's views beside release 1.2's.
ifeq ($(LFVA_CONFIG),$(FLOW_DIR)/config.mk)
handoff: g135-handoff
endif

g135-summary:
	RUN_DIR=build/signoff/lfva_135 CHECK_LOGS=build/checks/lfva_135 $(PYTHON) flow/run_summary.py

# The README's picture of the grade
.PHONY: g135-picture
g135-picture: g135-final
	PLACED_DEF=$(G135_BUILD)/final/lfva.def PICTURE_FILE=$(PROJECT)/doc/lfva135_layout.png PICTURE_WIDTH=900 \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(G135_BUILD)/final/readme_picture.log
