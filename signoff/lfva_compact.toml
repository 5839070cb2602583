# ======================================================================
# lfva_compact.toml  Sign-off settings of the compact derivative
# ======================================================================

include = "signoff/lfva_compact.limits.toml"
design  = "build/compact/src/lfva_compact.design.json"

# Release 2.2's function with ECO 3's mend (the sources with ECO 1's,
# ECO 2's and ECO 3's patches) synthesized afresh at the specification's
# clocks and laid out in the compact outline, both built by make
# compact-final
[files]
synth = "build/compact/lfva/synth/lfva.v"
def   = "build/compact/lfva/final/lfva.def"
gds   = "build/compact/lfva/final/lfva.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lfva_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lfva_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]",
          "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "no register has a bit above 23, and bits not listed read as zero (specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no register has a bit in byte lane 3 (specification, section 6)"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "each reset is asserted at any time and enters only the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

# ----------------------------------------------------------------------
# Settings commit
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request_q"]
reason = "four-phase commit request, held until the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.commit_ack_q"]
reason = "four-phase commit acknowledge, held until the synchronized request falls"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.kx_q", "u_regs.ky_q", "u_regs.u0_q", "u_regs.coef_q", "u_regs.fill_q", "u_regs.test_q"]
gated_by = ["u_settings.settings_load_lane_q"]
reason   = "staged settings, FILL and TEST included, hold still while PENDING is set, and the lanes load them only in the frame-start cycle that the synchronized request enables"

# ----------------------------------------------------------------------
# Status events
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.event_request_q"]
reason = "each event request is held until its synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.event_seen_q"]
reason = "each event acknowledge follows its synchronized request and is held while the request stays high"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first global placement, so the synthesized netlist has neither"

# ----------------------------------------------------------------------
# Targets of the derivative
# ----------------------------------------------------------------------

# Release 1.2's targets at the same clocks (specification, Power)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.001

[[goal]]
figure = "power_mw"
max    = 31.6

[[goal]]
figure = "clock_power_mw"
max    = 3.4

# ----------------------------------------------------------------------
# Own checks, each seen to fail on a planted bad input
# ----------------------------------------------------------------------

[[fault]]
name    = "floorplan_turned_sram"
build   = 'sed -i -E "/u_lane0[^ ]*u_sram_lo[^ ]* RM_IHPSG13_/s/\) N ;/) S ;/" build/compact/lfva/final/lfva.def'
command = "make compact-check-floorplan"
says    = "u_sram_lo R180"
needs   = ["build/compact/lfva/final/lfva.def", "build/compact/lfva/synth/lfva.def"]

[[fault]]
name    = "clocks_stopped_clk"
build   = 'echo "set_case_analysis 0 [get_ports clk]" >> constraints/lfva_func.sdc'
command = "make compact-check-clocks"
says    = "no register clock pin with an arrival"
needs   = ["build/compact/lfva/final/lfva.def"]

[[fault]]
name    = "sram_lead_hold"
build   = 'echo "set_clock_uncertainty -hold 3.0 [get_clocks clk]" >> constraints/lfva_func.sdc'
command = "make compact-check-sram-lead"
says    = "hold into the macros is negative"
needs   = ["build/compact/lfva/final/lfva.def"]

[[fault]]
name    = "topmetal2_straps"
build   = '''$PYTHON_EXE -c "import klayout.db as k; l=k.Layout(); l.read('build/compact/lfva/final/lfva.gds'); s=l.top_cells()[0].shapes(l.layer(134, 0)); s.insert(k.DBox(100, 100, 120, 300)); s.insert(k.DBox(122, 100, 142, 300)); l.write('build/compact/lfva/final/lfva.gds')"'''
command = "make compact-check-topmetal2"
says    = "FAIL (shapes, TM2.bR)"
needs   = ["build/compact/lfva/final/lfva.gds"]

[[fault]]
name    = "lane_slack_unclocked"
build   = 'echo "set_false_path -to [get_clocks clk]" >> constraints/lfva_func.sdc'
command = "make compact-check-lane-slack"
says    = "a stage has no constrained endpoint"
needs   = ["build/compact/lfva/final/lfva.def"]

[[fault]]
name    = "clones_unknown_register"
build   = 'echo "u_lane0.no_such_clone*" >> build/compact/src/rtl/clones.txt'
command = "make compact-check-clones"
says    = "matches no register in the netlist"
needs   = ["build/compact/lfva/final/lfva.v"]

[[fault]]
name    = "latency_cut_valid"
build   = 'sed -i "s/(tcon_valid)/()/" build/compact/lfva/final/lfva.v'
command = "make compact-check-latency"
says    = "latency differs"
needs   = ["build/compact/lfva/final/lfva.v"]

[[fault]]
name    = "scan_cut_link"
build   = '''sed -i -E "0,/\.SCD\(([^s)]|s[^p])[^)]*\)/s//.SCD(1'b0)/" build/compact/lfva/final/lfva.v'''
command = "make compact-check-scan"
says    = "does not return the pattern"
needs   = ["build/compact/lfva/final/lfva.v"]

[[fault]]
name    = "xstate_no_reset"
build   = '''sed -i "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" build/compact/lfva/final/lfva.v'''
command = "make compact-check-xstate"
says    = "XSTATE FAIL"
needs   = ["build/compact/lfva/final/lfva.v"]

[[fault]]
name    = "capture_flop_moved"
build   = '''sed -i -E "0,/(u_lane2\.u_select\.word[^ ]* [^ ]+ \+ PLACED \( )[0-9]+ [0-9]+/s//\\120160 20160/" build/compact/lfva/final/lfva.def'''
command = "make compact-check-capture"
says    = "capture registers or pins miss the rule"
needs   = ["build/compact/lfva/final/lfva.def"]

[[fault]]
name    = "spare_group_missing"
build   = 'sed -i -E "/^ +- spare_lane1_g09_/d" build/compact/lfva/final/lfva.def'
command = "make compact-check-spares"
says    = "FAIL: reach"
needs   = ["build/compact/lfva/final/lfva.def"]

# Sixty buffers on the clk port's net take the tree of 545 cells above its
# 600.
[[fault]]
name    = "tree_cells_extra_buffers"
build   = '''awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $2 + 60, ";"; for (i = 0; i < 60; i++) printf "    - clk_extra_%d sg13g2_buf_2 + PLACED ( %d 400680 ) FS ;\n", i, 20160 + 2400 * i; next } /^    - clk \( PIN clk \)/ { extra = ""; for (i = 0; i < 60; i++) extra = extra " ( clk_extra_" i " A )"; sub(/ \+ USE CLOCK/, extra " + USE CLOCK") } 1' build/compact/lfva/final/lfva.def > build/compact/lfva/final/lfva.def.fault && mv build/compact/lfva/final/lfva.def.fault build/compact/lfva/final/lfva.def'''
command = "make compact-check-tree-cells"
says    = "above the limit of 600"
needs   = ["build/compact/lfva/final/lfva.def"]

[[fault]]
name    = "power_heavy_outputs"
build   = 'echo "set_load 20.0 [all_outputs]" >> constraints/lfva_func.sdc'
command = "make compact-check-power"
says    = "is above 31.6 mW"
needs   = ["build/compact/lfva/final/lfva.v", "build/compact/lfva/final/lfva.def"]

# The load on the macro's clock net is timed on the layout, so that A_CLK
# comes late enough whatever buffer drives it.
[[fault]]
name    = "sram_lead_late_macro"
build   = 'DEF=build/compact/lfva/final/lfva.def SDC=constraints/lfva_func.sdc SPEF_DIR=build/signoff/lfva_compact/parasitics FLOW_CONFIG=flow/config_compact.mk CHECK_DIR=build/checks/lfva_compact LEAD_MACRO=u_lane1.u_sram_hi.u_macro LEAD_RANGE="0.7 0.9" openroad -exit -no_init -no_splash signoff/scripts/lead_fault_load.tcl'
command = "make compact-check-sram-lead"
says    = "is outside 0.70 to 0.90 ns"
needs   = ["build/compact/lfva/final/lfva.def"]

# The floorplan check reads the derivative's utilization target from its
# flow settings; with the frozen outline's 53% it fails.
[[fault]]
name    = "floorplan_frozen_target"
build   = 'sed -i "s/^export LFVA_CHECK_UTIL_START  = 68$/export LFVA_CHECK_UTIL_START  = 53/" flow/config_compact.mk'
command = "make compact-check-floorplan"
says    = "wanted 53% within 1.0"
needs   = ["build/compact/lfva/final/lfva.def", "build/compact/lfva/synth/lfva.def"]

# ----------------------------------------------------------------------
# Mutants of release 2.2's change, each caught by the patched bench
# ----------------------------------------------------------------------

# ECO 2's mutant patches with the derivative's paths, written by make
# compact-fault-patches

[[fault]]
name  = "compact_lock_never_set"
patch = "tests/faults/compact/compact_lock_never_set.patch"
fails = "bench"

[[fault]]
name  = "compact_lock_coef_open"
patch = "tests/faults/compact/compact_lock_coef_open.patch"
fails = "bench"

[[fault]]
name  = "compact_lock_core_reset"
patch = "tests/faults/compact/compact_lock_core_reset.patch"
fails = "bench"

[[fault]]
name  = "compact_lock_refused_write"
patch = "tests/faults/compact/compact_lock_refused_write.patch"
fails = "bench"

[[fault]]
name  = "compact_rev_wrong"
patch = "tests/faults/compact/compact_rev_wrong.patch"
fails = "bench"

[[fault]]
name  = "compact_framing_pending"
patch = "tests/faults/compact/compact_framing_pending.patch"
fails = "bench"

# The directed test of the hold-back at a strobe fails on the writer of
# releases 1.1 to 2.2
[[fault]]
name  = "compact_hold_back_lag"
patch = "tests/faults/compact_hold_back_lag.patch"
fails = "bench"
