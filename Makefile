# ======================================================================
# Makefile  Build, test, layout and sign-off of Adze-LFVA
# ======================================================================

.DEFAULT_GOAL := help
SHELL := /bin/bash

TAPS    ?= 4
JOBS    ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/lfva.toml

include flow/flow.mk
include flow/clocks.mk
include signoff/checks.mk
include formal/formal.mk
include flow/ir.mk

.PHONY: help cases check-cases function early ci signoff reports summary capture-timing picture clean

help:
	@echo "cases              regenerate tests/cases from the C model"
	@echo "check-cases        regenerate into build/ and compare with the committed cases"
	@echo "function           sign-off function checks on the RTL (lock, design, bench, coverage, mutants)"
	@echo "formal             proof that mutant 106 equals the design, and its failing counterpart"
	@echo "synth ... final    layout stages synth, floorplan, place, cts, route, eco, final"
	@echo "early              constraints and taps on the placed layout"
	@echo "ci                 what CI runs on every landing"
	@echo "signoff            a clean build to GDS, the sign-off run, own checks, final equivalence,"
	@echo "                   proofs and the run record's reports"
	@echo "handoff            GDS, LEF, Liberty, netlist, SPEF and SDC for integration"
	@echo "handoff-readback   the hand-off views read back against the final layout"
	@echo "clock-tree-report  clock buffers by level, insertion delay and clock power"
	@echo "ir-estimate        static IR drop with the supply where chip straps cross"
	@echo "capture-timing     timing of the scan capture mode with the sign-off timing checks"
	@echo "picture            the README's layout picture, doc/lfva_layout.png, from the final DEF"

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

CI_STEPS = check-cases function formal place equivalence early ci-floorplan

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
# Each step's log is kept in build/checks, and every step runs even when
# one before it fails.
SIGNOFF_STEPS = checks equivalence-final formal reports summary

# Figures for the run record and the integration notes, from the final
# layout and the sign-off run's power and parasitics
reports: clock-tree-report ir-estimate handoff-readback capture-timing

# The capture mode of a scan test (scan_mode high, scan_en low) is not one
# of the sign-off modes, and the locked limits give no clock or port
# figures for it. A copy of the configuration with the mode added times it
# with the sign-off command's timing checks; its SDC check would fail for
# want of those figures, so it is left out here.
CAPTURE_CHECKS = slack,clocks,constrained,crossings,exceptions

capture-timing: final
	rm -rf build/capture build/signoff/capture
	mkdir -p build/capture
	awk '{ print } /^sdc  = \["constraints\/lfva_shift.sdc"\]/ { \
	        print ""; print "[[mode]]"; print "name = \"capture\""; \
	        print "sdc  = [\"constraints/lfva_capture.sdc\"]" }' $(CONFIG) \
	    | sed 's/^modes  = \["shift"\]/modes  = ["shift", "capture"]/' > build/capture/lfva.toml
	test $$(grep -c -e "^name = \"capture\"" -e "lfva_capture.sdc" -e "\"shift\", \"capture\"" build/capture/lfva.toml) -eq 3
	$(SIGNOFF) run build/capture/lfva.toml -j $(JOBS) --only $(CAPTURE_CHECKS) --out build/signoff/capture

summary:
	RUN_DIR=build/signoff/lfva CHECK_LOGS=build/checks $(PYTHON) flow/run_summary.py

signoff:
	rm -rf build/lfva build/signoff build/checks
	$(MAKE) --no-print-directory final
	mkdir -p build/checks
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/lfva 2>&1 | tee build/checks/signoff.log; \
	    failed=$$(( $${PIPESTATUS[0]} != 0 )); \
	    for step in $(SIGNOFF_STEPS); do \
	        $(MAKE) --no-print-directory -k $$step 2>&1 | tee build/checks/$$step.log; \
	        if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "=== $$step passed"; \
	        else echo "=== $$step FAILED"; failed=$$((failed + 1)); fi; \
	    done; \
	    grep -h "^SIGNOFF" build/checks/signoff.log; \
	    test $$failed -eq 0

# ----------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------

picture: final
	PLACED_DEF=build/lfva/final/lfva.def PICTURE_FILE=$(CURDIR)/doc/lfva_layout.png PICTURE_WIDTH=900 \
	    $(PICTURE) flow/picture.tcl > build/lfva/final/readme_picture.log

clean:
	rm -rf build/*
