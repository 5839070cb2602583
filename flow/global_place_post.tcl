# ======================================================================
# global_place_post.tcl  Reset tree and spare cells after global placement
# ======================================================================

# Both are placed among the globally placed cells, ahead of the flow's
# repair and detailed placement, which legalize them with the rest.
set flow_dir [file dirname [info script]]
if {[info exists ::env(LFVA_RESET_TREE)] && $::env(LFVA_RESET_TREE)} {
    source [file join $flow_dir reset_tree.tcl]
}
if {[info exists ::env(LFVA_SPARE_PREFIX)] && $::env(LFVA_SPARE_PREFIX) ne ""} {
    source [file join $flow_dir spare_cells.tcl]
}
