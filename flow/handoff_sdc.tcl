# ======================================================================
# handoff_sdc.tcl  Block constraints and LEF abstract for hand-off
# ======================================================================

# The mode's constraints are read on the final layout with the tree
# built, so the port delays carry their reference pins, and written out
# flat. A second copy leaves out set_driving_cell for the timing views,
# whose arcs must not hold the driver of the outside.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_ODB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set folder $::env(HANDOFF_DIR)
write_sdc -no_timestamp $folder/$::env(DESIGN_NAME).sdc

set written [open $folder/$::env(DESIGN_NAME).sdc]
set views   [open $folder/$::env(DESIGN_NAME)_views.sdc w]
foreach line [split [read $written] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $views $line
    }
}
close $written
close $views

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
