# ======================================================================
# handoff_corner.tcl  Parasitics and timing view of one corner
# ======================================================================

# One corner a session: with several loaded, a view may take another
# corner's clock to output, which hides hold at the level above.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)
read_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit's rules hold one model, so both corners' files come from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# The model keeps the tree's own latency, and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
