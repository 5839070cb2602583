# ======================================================================
# ir.mk  Static IR estimate with chip strap supply points
# ======================================================================

IR_POWER       ?= $(PROJECT)/build/signoff/lfva/power/instances.tsv
IR_PITCHES     ?= 200 400
IR_SHARE_MV    ?= 12.0
IR_SEARCH_STEP ?= 100
IR_PHASES      ?= 4
IR_DIR          = $(LFVA_BUILD)/ir

# ir-estimate-run reads the layout without building it, for a layout that
# another stage makes.
.PHONY: ir-estimate ir-estimate-run
ir-estimate: final
	$(MAKE) --no-print-directory ir-estimate-run

ir-estimate-run:
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	IR_DEF=$(LFVA_BUILD)/final/lfva.def IR_POWER=$(abspath $(IR_POWER)) IR_DIR=$(IR_DIR) \
	IR_PITCHES="$(IR_PITCHES)" IR_SHARE_MV=$(IR_SHARE_MV) IR_SEARCH_STEP=$(IR_SEARCH_STEP) \
	IR_PHASES=$(IR_PHASES) \
	    $(LAYOUT) $(FLOW_DIR)/ir_estimate.tcl > $(IR_DIR)/ir_estimate.log 2>&1 \
	    || { tail -5 $(IR_DIR)/ir_estimate.log; exit 1; }
	cat $(IR_DIR)/ir_estimate.rpt
