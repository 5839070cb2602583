# ======================================================================
# eco2.mk  Metal-only ECO 2 on the routed 135 MHz grade
# ======================================================================

ECO2         = $(PROJECT)/build/eco2
ECO2_SRC     = $(ECO2)/src
ECO2_STAMPS  = $(ECO2)/stamps
ECO2_CONFIG  = signoff/lfva_135_eco2.toml
ECO2_RESULTS = $(ECO2)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO2_LEFS    = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ECO2_DESIGN  = $(ECO2_SRC)/lfva_135_eco2.design.json

# The clock leaf that the new flop joins, as eco2_map.tcl connects it
ECO2_TAP_NET = clknet_leaf_32_s_axi_aclk

# The grade's settings, in a work folder of ECO 2's own
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(G135_CONFIG) WORK_HOME=$(ECO2)/orfs \
            LFVA_BUILD=$(ECO2)/lfva LFVA_CONFIG=$(G135_CONFIG) NUM_CORES=$(NUM_CORES)

.PHONY: eco2-source eco2-synth eco2 eco2-function

eco2-source: $(ECO2_STAMPS)/source.done
eco2-synth:  $(ECO2_STAMPS)/synth.done
eco2:        $(ECO2_STAMPS)/layout.done

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# ECO 2's copy is the grade's sources with a second patch on top. It is
# made afresh from the committed sources, so build/eco1/src, which the
# grade and ECO 1 build from, is never touched. The grade's design file
# is rewritten to name the copy.
ECO2_SOURCES = $(PROJECT)/eco/eco1.patch $(PROJECT)/eco/eco2.patch $(PROJECT)/eco/eco2.mk \
               $(PROJECT)/design.json $(PROJECT)/signoff/lfva_135.design.json \
               $(sort $(wildcard $(PROJECT)/rtl/* $(PROJECT)/model/* $(PROJECT)/tb/* $(PROJECT)/doc/*.rst))

$(ECO2_STAMPS)/source.hash: FORCE
	@mkdir -p $(ECO2_STAMPS)
	$(call content_hash,eco2-source,$(ECO2_SOURCES),$(TAPS))

$(ECO2_STAMPS)/source.done: $(ECO2_STAMPS)/source.hash
	rm -rf $(ECO2_SRC) $(ECO2)/model
	mkdir -p $(ECO2_SRC)/doc $(ECO2_SRC)/tests $(ECO2)/model
	cp -r $(PROJECT)/rtl $(PROJECT)/model $(PROJECT)/tb $(PROJECT)/design.json $(ECO2_SRC)/
	cp $(PROJECT)/doc/*.rst $(ECO2_SRC)/doc/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(PROJECT)/eco/eco1.patch
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(PROJECT)/eco/eco2.patch
	sed -E -e 's#build/eco1/src/#build/eco2/src/#g' $(PROJECT)/signoff/lfva_135.design.json > $(ECO2_DESIGN)
	test $$(grep -c 'build/eco1/' $(ECO2_DESIGN)) -eq 0
	cc -O2 -std=c99 -Wall -Wextra -Werror -o $(ECO2)/model/lfva_cases \
	    $(ECO2_SRC)/model/lfva_model.c $(ECO2_SRC)/model/lfva_cases.c
	$(ECO2)/model/lfva_cases --self-test
	mkdir -p $(ECO2_SRC)/tests/cases
	$(ECO2)/model/lfva_cases $(ECO2_SRC)/tests/cases $(TAPS) > /dev/null
	touch $@

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The patched RTL synthesized afresh with the grade's settings. Its stages
# guide the final equivalence with the patched RTL. Sign-off's reference
# netlist is the grade's synthesized netlist with the change made on it
# (eco2_netlist.tcl, in the layout stage below), since a fresh synthesis
# of the lanes' arithmetic leaves points that the proof cannot decide.
$(ECO2_STAMPS)/synth.done: $(ECO2_STAMPS)/source.done
	$(MAKE) --no-print-directory synth LFVA_BUILD=$(ECO2)/lfva LFVA_CONFIG=$(G135_CONFIG) \
	    VERILOG_FILES="$(sort $(wildcard $(ECO2_SRC)/rtl/*.v))"
	touch $@

# ----------------------------------------------------------------------
# ECO on the grade's routed database
# ----------------------------------------------------------------------

# Spare cells are connected by eco2_connect.tcl, and only the nets that
# gained or lost a pin are routed, with every other net held, the trunk's
# neighbouring layers blocked and the tracks beside every other clock
# leaf blocked. The router's own check of the
# result, the trunk crossings and the nets whose wiring changed are
# reported; a net outside the changed list with new wiring fails.
ECO2_LAYOUT_INPUTS = $(G135_BUILD)/final/lfva.def $(PROJECT)/eco/eco2_map.tcl \
                     $(PROJECT)/eco/eco2_connect.tcl $(PROJECT)/eco/eco2_route.tcl \
                     $(PROJECT)/eco/eco2_trunk.py $(PROJECT)/eco/eco2_def.py $(PROJECT)/eco/eco2_wiring.py \
                     $(PROJECT)/eco/eco2_check.tcl $(PROJECT)/eco/eco2_netlist.tcl $(PROJECT)/eco/eco2.mk \
                     $(G135_CONFIG) $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(FLOW_DIR)/stage_report.tcl \
                     $(TOOLS_DIR)/tools.mk

# The hash holds the thread count, so any target that needs the layout,
# run with another NUM_CORES, builds it again.
$(ECO2_STAMPS)/layout.hash: FORCE | $(G135_BUILD)/stamps/final.done
	@mkdir -p $(ECO2_STAMPS)
	$(call content_hash,eco2,$(ECO2_LAYOUT_INPUTS),$(NUM_CORES))

$(ECO2_STAMPS)/layout.done: $(ECO2_STAMPS)/layout.hash
	rm -rf $(ECO2)/layout $(ECO2)/final $(ECO2)/orfs
	mkdir -p $(ECO2)/layout $(ECO2)/final $(ECO2_RESULTS)
	ECO_START_DEF=$(G135_BUILD)/final/lfva.def ECO_MAP=$(PROJECT)/eco/eco2_map.tcl ECO_LEFS="$(ECO2_LEFS)" \
	ECO_OUT_DEF=$(ECO2)/layout/connected.def ECO_REPORT_DIR=$(ECO2)/layout \
	    $(LAYOUT) $(PROJECT)/eco/eco2_connect.tcl > $(ECO2)/layout/connect.log 2>&1 \
	    || { tail -20 $(ECO2)/layout/connect.log; exit 1; }
	$(PYTHON) $(PROJECT)/eco/eco2_trunk.py --def $(ECO2)/layout/connected.def --lefs $(ECO2_LEFS) \
	    --blockages $(ECO2)/layout/blockages.tcl --leaves --tap $(ECO2_TAP_NET) | tee $(ECO2)/layout/trunk.rpt
	ECO_LEFS="$(ECO2_LEFS)" ECO_IN_DEF=$(ECO2)/layout/connected.def ECO_CHANGED=$(ECO2)/layout/route_nets.txt \
	ECO_BLOCKAGES=$(ECO2)/layout/blockages.tcl ECO_OUT_DEF=$(ECO2)/layout/routed.def ECO_REPORT_DIR=$(ECO2)/layout \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(LAYOUT) $(PROJECT)/eco/eco2_route.tcl > $(ECO2)/layout/route.log 2>&1 \
	    || { tail -20 $(ECO2)/layout/route.log; exit 1; }
	grep '^eco2_route' $(ECO2)/layout/route.log
	$(PYTHON) $(PROJECT)/eco/eco2_trunk.py --def $(ECO2)/layout/routed.def --lefs $(ECO2_LEFS) \
	    --changed $(ECO2)/layout/route_nets.txt > $(ECO2)/layout/crossings.rpt
	grep -v '^  ' $(ECO2)/layout/crossings.rpt
	$(PYTHON) $(PROJECT)/eco/eco2_wiring.py --start $(G135_BUILD)/final/lfva.def --eco $(ECO2)/layout/routed.def \
	    --changed $(ECO2)/layout/changed_nets.txt | tee $(ECO2)/layout/wiring.rpt
	ECO_DEF=$(ECO2)/layout/routed.def ECO_LEFS="$(ECO2_LEFS)" ECO_ODB=$(ECO2_RESULTS)/5_route.odb \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	ECO_DRC=$(ECO2)/layout/check_drc.rpt \
	    $(LAYOUT) $(PROJECT)/eco/eco2_check.tcl > $(ECO2)/layout/check.log 2>&1 \
	    || { tail -20 $(ECO2)/layout/check.log; exit 1; }
	grep '^eco2_check' $(ECO2)/layout/check.log
	cp $(G135_BUILD)/final/lfva.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ORFS_ECO2) do-finish > $(ECO2)/layout/finish.log 2>&1 || { tail -30 $(ECO2)/layout/finish.log; exit 1; }
	$(ORFS_ECO2) do-gds > $(ECO2)/layout/gds.log 2>&1 || { tail -30 $(ECO2)/layout/gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2)/final/lfva.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2)/final/lfva.def
	cp $(ECO2_RESULTS)/6_final.v   $(ECO2)/final/lfva.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2)/final/lfva.sdc
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final/lfva.gds
	cp $(ECO2)/layout/spares_used.txt $(ECO2)/final/spares_used.txt
	STAGE_ODB=$(ECO2_RESULTS)/6_final.odb STAGE_SDC=$(ECO2_RESULTS)/6_final.sdc STAGE_PARASITICS=extraction \
	    REPORT_DIR=$(ECO2)/final $(STAGE_REPORT) > $(ECO2)/final/report.log
	$(PYTHON) $(PROJECT)/eco/eco2_wiring.py --start $(G135_BUILD)/final/lfva.def --eco $(ECO2)/final/lfva.def \
	    --changed $(ECO2)/layout/changed_nets.txt > $(ECO2)/final/wiring.rpt
	PLACED_DEF=$(ECO2)/final/lfva.def PICTURE_FILE=$(ECO2)/final/lfva.png PICTURE_WIDTH=1200 \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl > $(ECO2)/final/picture.log
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth
	ECO_SYNTH_ODB=$(G135_BUILD)/synth/lfva.odb ECO_MAP=$(PROJECT)/eco/eco2_map.tcl ECO_NETLIST=$(ECO2)/synth/lfva.v \
	    $(LAYOUT) $(PROJECT)/eco/eco2_netlist.tcl > $(ECO2)/synth/netlist.log 2>&1 \
	    || { tail -20 $(ECO2)/synth/netlist.log; exit 1; }
	grep '^eco2_netlist' $(ECO2)/synth/netlist.log
	touch $@

# ----------------------------------------------------------------------
# Project checks on the ECO's layout
# ----------------------------------------------------------------------

# The grade's checks on ECO 2's files, with the used spares listed, and
# every start flop's clock arrival against the grade's clock report,
# which make signoff writes into build/checks/lfva_135. The leaf that the
# new flop joins is judged apart.
ECO2_CHECK_VARS = DEF=build/eco2/final/lfva.def SYNTH_DEF=build/eco2/lfva/synth/lfva.def \
                  ODB=build/eco2/final/lfva.odb GDS=build/eco2/final/lfva.gds \
                  NETLIST=build/eco2/final/lfva.v SPEF_DIR=build/signoff/lfva_135_eco2/parasitics \
                  SDC=constraints/lfva_135_func.sdc FLOW_CONFIG=flow/config_135.mk \
                  DESIGN_JSON=build/eco2/src/lfva_135_eco2.design.json CLONES=build/eco2/src/rtl/clones.txt \
                  XSTATE_BENCH=build/eco2/src/tb/lfva_xstate_tb.sv CHECK_DIR=build/checks/lfva_135_eco2 \
                  SPARE_PREFIX=$(G135_SPARE_PREFIX) SPARES_USED=build/eco2/final/spares_used.txt \
                  LEAD_RANGE="0.7 0.9" CLOCK_REFERENCE=build/checks/lfva_135 ARRIVAL_LIMIT_PS=10 \
                  ARRIVAL_EXCLUDE_NET=$(ECO2_TAP_NET)

ECO2_CHECKS = $(addprefix eco2-,$(CHECKS)) eco2-check-latency-fill eco2-check-spares eco2-check-tree-cells \
              eco2-check-power eco2-check-arrival-selftest eco2-check-arrival

.PHONY: eco2-checks $(ECO2_CHECKS)
eco2-checks: $(ECO2_CHECKS)

$(filter-out eco2-check-latency-fill,$(ECO2_CHECKS)): eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

eco2-check-latency-fill:
	$(MAKE) --no-print-directory check-latency $(ECO2_CHECK_VARS) CHECK_DIR=build/checks/lfva_135_eco2/fill \
	    BENCH_ARGS="+test=workload +fill=1"

# ----------------------------------------------------------------------
# Function, equivalence, reports and summary
# ----------------------------------------------------------------------

.PHONY: eco2-equivalence-final eco2-equivalence-job eco2-reports eco2-register-paths eco2-summary \
        eco2-handoff eco2-handoff-readback eco2-masks

# CI runs this on an empty build folder, so the copy is built first.
eco2-function: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco2-function

# The ECO's netlist against the patched RTL, guided by the grade's stages
# and those of the patched copy's synthesis. The used spare flop takes
# the RTL name of the register it holds.
eco2-equivalence-final: eco2 eco2-synth
	$(MAKE) --no-print-directory eco2-equivalence-job $(G135_VARS) \
	    EXTRA_STAGES=$(ECO2)/lfva/synth/stages VERILOG_FILES="$(sort $(wildcard $(ECO2_SRC)/rtl/*.v))" \
	    RENAME_INSTS="spare_lane0_g10_c10 u_regs.lock_q"

eco2-equivalence-job:
	$(call equivalence_job,final,$(ECO2)/final/lfva.odb,$(realpath $(ECO2))/equivalence-final)

ECO2_REGISTER_DIR = build/checks/lfva_135_eco2/register

eco2-register-paths:
	rm -rf $(ECO2_REGISTER_DIR)
	mkdir -p $(ECO2_REGISTER_DIR)/constraints
	cp constraints/*.sdc $(ECO2_REGISTER_DIR)/constraints/
	sed -i 's/^set register_period .*/set register_period 17.02/' $(ECO2_REGISTER_DIR)/constraints/lfva_135_func.sdc
	test $$(grep -c '^set register_period 17.02$$' $(ECO2_REGISTER_DIR)/constraints/lfva_135_func.sdc) -eq 1
	$(MAKE) --no-print-directory register-paths $(ECO2_CHECK_VARS) CHECK_DIR=$(ECO2_REGISTER_DIR)/sdc \
	    > $(ECO2_REGISTER_DIR)/register_14p80.rpt
	$(MAKE) --no-print-directory register-paths $(ECO2_CHECK_VARS) CHECK_DIR=$(ECO2_REGISTER_DIR)/specification \
	    SDC=$(ECO2_REGISTER_DIR)/constraints/lfva_135_func.sdc > $(ECO2_REGISTER_DIR)/register_17p02.rpt
	grep -h -A6 '^Summary' $(ECO2_REGISTER_DIR)/register_14p80.rpt $(ECO2_REGISTER_DIR)/register_17p02.rpt

ECO2_POWER = $(PROJECT)/build/checks/lfva_135_eco2/power/instances.tsv
ECO2_HANDOFF_VARS = $(G135_VARS) LFVA_BUILD=$(ECO2)/lfva HANDOFF_FINAL=$(ECO2)/final \
                    HANDOFF_STAMP=$(ECO2_STAMPS)/layout.done

eco2-reports: eco2-register-paths eco2-masks
	$(MAKE) --no-print-directory clock-tree-report $(G135_VARS) LFVA_BUILD=$(ECO2) \
	    SIGNOFF_RUN=$(PROJECT)/build/signoff/lfva_135_eco2
	$(MAKE) --no-print-directory ir-estimate-run $(G135_VARS) LFVA_BUILD=$(ECO2) IR_POWER=$(ECO2_POWER)
	$(MAKE) --no-print-directory eco2-handoff-readback
	$(MAKE) --no-print-directory capture-timing $(G135_VARS) CAPTURE_CONFIG=$(ECO2_CONFIG) \
	    CAPTURE_NAME=capture_eco2

# Which masks the ECO changes, layer by layer against the grade's GDS
eco2-masks: eco2
	$(PYTHON_EXE) $(FLOW_DIR)/mask_compare.py $(G135_BUILD)/final/lfva.gds $(ECO2)/final/lfva.gds \
	    > $(ECO2)/final/masks.rpt
	tail -3 $(ECO2)/final/masks.rpt

eco2-handoff: eco2
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_VARS)

eco2-handoff-readback: eco2
	$(MAKE) --no-print-directory handoff-readback $(ECO2_HANDOFF_VARS)

# make handoff writes ECO 2's views beside those of releases 1.2 and 2.1.
ifeq ($(LFVA_CONFIG),$(FLOW_DIR)/config.mk)
handoff: eco2-handoff
endif

eco2-summary:
	RUN_DIR=build/signoff/lfva_135_eco2 CHECK_LOGS=build/checks/lfva_135_eco2 $(PYTHON) flow/run_summary.py

# The changed nets and used spare cells over Metal1, in the part of lane
# 0's band that holds them (doc/eco2_layout.png)
.PHONY: eco2-picture
eco2-picture: eco2
	PLACED_DEF=$(ECO2)/final/lfva.def CHANGED_NETS=$(ECO2)/layout/changed_nets.txt \
	SPARES_USED=$(ECO2)/final/spares_used.txt PICTURE_AREA="480 380 1100 580" PICTURE_WIDTH=1200 \
	PICTURE_FILE=$(PROJECT)/doc/eco2_layout.png \
	    $(PICTURE) -gui $(PROJECT)/eco/eco2_picture.tcl > $(ECO2)/final/eco2_picture.log 2>&1
