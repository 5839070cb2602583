# ======================================================================
# Makefile  Build, test, layout and sign-off of Adze-LFVA
# ======================================================================

.DEFAULT_GOAL := help
SHELL := /bin/bash

TAPS    ?= 4
JOBS    ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/lfva.toml

# Release 1.2 is release 1.1 with ECO 1, so its hand-off views come from
# the ECO's layout.
HANDOFF_FINAL = $(CURDIR)/build/eco1/final
HANDOFF_STAMP = $(CURDIR)/build/eco1/stamps/layout.done

include flow/flow.mk
include flow/clocks.mk
include signoff/checks.mk
include formal/formal.mk
include flow/ir.mk
include eco/eco1.mk
include flow/lfva135.mk
include eco/eco2.mk
include flow/compact.mk

.PHONY: help cases check-cases function early ci signoff reports summary capture-timing picture clean

help:
	@echo "cases              regenerate tests/cases from the C model"
	@echo "check-cases        regenerate into build/ and compare with the committed cases"
	@echo "function           sign-off function checks on the RTL (lock, design, bench, coverage, mutants)"
	@echo "formal             proof that mutant 106 equals the design, and its failing counterpart"
	@echo "synth ... final    layout stages synth, floorplan, place, cts, route, eco, final"
	@echo "early              constraints and taps on the placed layout"
	@echo "ci                 what CI runs on every landing"
	@echo "signoff            clean builds to GDS, the five sign-off runs in three lanes, own checks,"
	@echo "                   final equivalence, proofs and the run record's reports"
	@echo "handoff            GDS, LEF, Liberty, netlist, SPEF and SDC for integration"
	@echo "handoff-readback   the hand-off views read back against the final layout"
	@echo "clock-tree-report  clock buffers by level, insertion delay and clock power"
	@echo "ir-estimate        static IR drop with the supply where chip straps cross"
	@echo "capture-timing     timing of the scan capture mode with the sign-off timing checks"
	@echo "picture            the README's layout picture, doc/lfva_layout.png, from the ECO's final DEF"
	@echo "eco1-source        the patched copy of RTL, model, testbench and documents of ECO 1"
	@echo "eco1               ECO 1 on release 1.1's routed database, to the final GDS"
	@echo "eco1-function      sign-off function checks of the patched copy"
	@echo "eco1-checks        the project's checks on the ECO's layout"
	@echo "g135-synth ... g135-final  the 135 MHz grade's layout stages, in build/lfva135"
	@echo "g135-checks        the project's checks on the grade's layout"
	@echo "g135-function      sign-off's lock, design and bench checks of the grade"
	@echo "g135-reports       clock tree, IR estimate, hand-off read-back and capture timing of the grade"
	@echo "g135-picture       the grade's layout picture, doc/lfva135_layout.png"
	@echo "eco2-source        the patched copy of ECO 2 (settings write lock and revision field)"
	@echo "eco2               ECO 2 in metal alone on the grade's routed database, to the final GDS"
	@echo "eco2-function      sign-off function checks of ECO 2's patched copy"
	@echo "eco2-checks        the project's checks on ECO 2's layout"
	@echo "compact-synth ... compact-final  the compact derivative's layout stages, in build/compact"
	@echo "compact-checks     the project's checks on the compact derivative's layout"
	@echo "compact-function   sign-off's lock, design and bench checks of the compact derivative"
	@echo "compact-reports    clock tree, IR estimate, hand-off read-back, capture timing and outline figures"
	@echo "compact-picture    the compact derivative's layout picture, doc/compact_layout.png"

# ----------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------

MODEL_BIN = build/model/lfva_cases

$(MODEL_BIN): model/lfva_model.c model/lfva_model.h model/lfva_cases.c
	mkdir -p build/model
	cc -O2 -std=c99 -Wall -Wextra -Werror -o $@ model/lfva_model.c model/lfva_cases.c

cases: $(MODEL_BIN)
	$(MODEL_BIN) --self-test
	$(MODEL_BIN) tests/cases $(TAPS)

check-cases: $(MODEL_BIN)
	$(MODEL_BIN) --self-test
	rm -rf build/model/cases
	mkdir -p build/model/cases
	$(MODEL_BIN) build/model/cases $(TAPS) > /dev/null
	diff -r tests/cases build/model/cases

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------
# Layout checks before routing
# ----------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/lfva/place/lfva.def --out build/signoff/early

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_STEPS = check-cases function formal place equivalence early ci-floorplan eco1-function \
           g135-function g135-place g135-ci-floorplan g135-equivalence g135-early eco2-function \
           compact-function compact-place compact-ci-floorplan compact-equivalence compact-early \
           compact-fault-patches-check

ci:
	@mkdir -p build; passed=0; failed=0; : > build/ci.log; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "=== $$step passed" | tee -a build/ci.log; \
	    else failed=$$((failed+1)); echo "=== $$step FAILED" | tee -a build/ci.log; fi; \
	done; \
	cat build/ci.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan DEF=build/lfva/place/lfva.def

# ----------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------

# The sign-off command's run is followed by the project's own checks,
# the equivalence of the final netlist, and the figures of the run record.
# Each step's log is kept in build/checks (release 1.1), build/checks/eco1,
# build/checks/lfva_135, build/checks/lfva_135_eco2 and
# build/checks/lfva_compact, and every step runs even when one before it
# fails.
SIGNOFF_STEPS      = checks equivalence-final formal reports summary
ECO1_SIGNOFF_STEPS = eco1-checks eco1-equivalence-final eco1-reports eco1-summary
G135_SIGNOFF_STEPS = g135-checks g135-equivalence-final g135-reports g135-summary
ECO2_SIGNOFF_STEPS = eco2-checks eco2-equivalence-final eco2-reports eco2-summary
CPT_SIGNOFF_STEPS  = compact-checks compact-equivalence-final compact-reports compact-summary

# Figures for the run record and the integration notes, from the final
# layout and the sign-off run's power and parasitics
reports: clock-tree-report ir-estimate capture-timing

# The capture mode of a scan test (scan_mode high, scan_en low) is not one
# of the sign-off modes, and the locked limits give no clock or port
# figures for it. A copy of the configuration with the mode added times it
# with the sign-off command's timing checks; its SDC check would fail for
# want of those figures, so it is left out here.
CAPTURE_CHECKS = slack,clocks,constrained,crossings,exceptions
CAPTURE_CONFIG ?= $(CONFIG)
CAPTURE_NAME   ?= capture
CAPTURE_COPY    = build/$(CAPTURE_NAME)/$(notdir $(CAPTURE_CONFIG))

capture-timing: final
	rm -rf build/$(CAPTURE_NAME) build/signoff/$(CAPTURE_NAME)
	mkdir -p build/$(CAPTURE_NAME)
	awk '{ print } /^sdc  = \["constraints\/$(LFVA_SDC_NAME)_shift.sdc"\]/ { \
	        print ""; print "[[mode]]"; print "name = \"capture\""; \
	        print "sdc  = [\"constraints/$(LFVA_SDC_NAME)_capture.sdc\"]" }' $(CAPTURE_CONFIG) \
	    | sed 's/^modes  = \["shift"\]/modes  = ["shift", "capture"]/' > $(CAPTURE_COPY)
	test $$(grep -c -e "^name = \"capture\"" -e "$(LFVA_SDC_NAME)_capture.sdc" -e "\"shift\", \"capture\"" $(CAPTURE_COPY)) -eq 3
	$(SIGNOFF) run $(CAPTURE_COPY) -j $(JOBS) --only $(CAPTURE_CHECKS) --out build/signoff/$(CAPTURE_NAME)

summary:
	RUN_DIR=build/signoff/lfva CHECK_LOGS=build/checks $(PYTHON) flow/run_summary.py

# Steps that look at the patched copy's stamps, which both lanes share,
# run one at a time.
STAMP_LOCK   = build/checks/stamps.lock
LOCKED_STEPS = eco1-equivalence-final g135-equivalence-final g135-reports

define signoff_steps
	for step in $(1); do \
	    name=$${step#eco1-}; name=$${name#g135-}; name=$${name#compact-}; log=$(2)/$${name#eco2-}.log; \
	    lock=; case " $(LOCKED_STEPS) " in *" $$step "*) lock="flock $(STAMP_LOCK)";; esac; \
	    $$lock $(MAKE) --no-print-directory -k $$step 2>&1 | tee $$log; \
	    if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "=== $$step passed"; \
	    else echo "=== $$step FAILED"; failed=$$((failed + 1)); fi; \
	done
endef

# $(1) configuration, $(2) run name, $(3) log folder
define signoff_run
	$(SIGNOFF) run $(1) -j $(LANE_JOBS) --out build/signoff/$(2) 2>&1 | tee $(3)/signoff.log; \
	    failed=$$(( failed + ($${PIPESTATUS[0]} != 0) ))
endef

# The layouts are built one after another at the thread count that their
# stages' hashes hold. Then three lanes of sign-off runs go side by side
# at LANE_JOBS threads each: releases 1.1 and 1.2, the grade with ECO 2's
# own steps, and ECO 2's sign-off run followed by the compact derivative.
# ECO 2's checks compare its clock arrivals with the grade's clock report,
# so they wait for the grade's checks and for ECO 2's sign-off run, whose
# end the compact lane marks.
LANE_JOBS  ?= 5
ECO2_MARK   = build/checks/lfva_135_eco2/signoff.done

.PHONY: signoff-release-lane signoff-grade-lane signoff-compact-lane
signoff-release-lane:
	@failed=0; \
	$(call signoff_run,$(CONFIG),lfva,build/checks); \
	$(call signoff_steps,$(SIGNOFF_STEPS),build/checks); \
	$(call signoff_run,$(ECO1_CONFIG),lfva_eco1,build/checks/eco1); \
	$(call signoff_steps,$(ECO1_SIGNOFF_STEPS),build/checks/eco1); \
	test $$failed -eq 0

signoff-grade-lane:
	@failed=0; \
	$(call signoff_run,$(G135_SIGNOFF),lfva_135,build/checks/lfva_135); \
	$(call signoff_steps,$(G135_SIGNOFF_STEPS),build/checks/lfva_135); \
	while [ ! -f $(ECO2_MARK) ]; do sleep 30; done; \
	$(call signoff_steps,$(ECO2_SIGNOFF_STEPS),build/checks/lfva_135_eco2); \
	test $$failed -eq 0

signoff-compact-lane:
	@failed=0; \
	$(call signoff_run,$(ECO2_CONFIG),lfva_135_eco2,build/checks/lfva_135_eco2); \
	    echo $$failed > $(ECO2_MARK); \
	$(call signoff_run,$(CPT_SIGNOFF),lfva_compact,build/checks/lfva_compact); \
	$(call signoff_steps,$(CPT_SIGNOFF_STEPS),build/checks/lfva_compact); \
	test $$failed -eq 0

signoff:
	rm -rf build/lfva build/eco1 build/lfva135 build/eco2 build/compact build/signoff build/checks build/capture \
	    build/capture_eco1 build/capture_135 build/capture_eco2 build/capture_compact
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco1-source eco1
	$(MAKE) --no-print-directory g135-final
	$(MAKE) --no-print-directory eco2-source eco2-synth eco2
	$(MAKE) --no-print-directory compact-final
	mkdir -p build/checks/eco1 build/checks/lfva_135 build/checks/lfva_135_eco2 build/checks/lfva_compact
	$(MAKE) --no-print-directory signoff-grade-lane > build/checks/grade_lane.log 2>&1 & grade=$$!; \
	    $(MAKE) --no-print-directory signoff-compact-lane > build/checks/compact_lane.log 2>&1 & compact=$$!; \
	    $(MAKE) --no-print-directory signoff-release-lane > build/checks/release_lane.log 2>&1; release=$$?; \
	    wait $$grade; grade=$$?; wait $$compact; compact=$$?; \
	    grep -h "^=== " build/checks/release_lane.log build/checks/grade_lane.log build/checks/compact_lane.log; \
	    grep -H "^SIGNOFF" build/checks/signoff.log build/checks/eco1/signoff.log \
	        build/checks/lfva_135/signoff.log build/checks/lfva_135_eco2/signoff.log \
	        build/checks/lfva_compact/signoff.log; \
	    test $$release -eq 0 -a $$grade -eq 0 -a $$compact -eq 0

# ----------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------

picture: eco1
	PLACED_DEF=build/eco1/final/lfva.def PICTURE_FILE=$(CURDIR)/doc/lfva_layout.png PICTURE_WIDTH=900 \
	    $(PICTURE) flow/picture.tcl > build/eco1/final/readme_picture.log

clean:
	rm -rf build/*
