# ======================================================================
# pdn.tcl  Power grid of the block and its macros
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The supply pins of the block are its TopMetal1 straps, and TopMetal2 is
# left to the chip. Straps stay under 5 um wide and 5 um apart, so the
# TopMetal spacing rule for wide lines never applies.
#
# The straps' pitch and offset are the flow's settings LFVA_STRAP_PITCH
# and LFVA_STRAP_OFFSET where a configuration gives them, and the frozen
# outline's 75.6 um and 13.6 um otherwise.
proc strap_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 5.0 \
    -pitch [strap_setting LFVA_STRAP_PITCH 75.6] -offset [strap_setting LFVA_STRAP_OFFSET 13.6] \
    -extend_to_boundary

# The rails reach TopMetal1 through via stacks. Metal5 straps run east to
# west like the rails and never cross them, so outside the macros they
# would only take routing tracks, and the grid builder cannot close the
# channels that they leave beside the macros.
#
# LFVA_STRAP_VIA_COLUMNS, where a configuration gives it, caps the via
# arrays of each stack at that many columns across the strap, so that
# the stacks leave Metal2 to Metal5 tracks free inside the strap's width;
# the frozen outline's stacks fill the strap's width.
set stack_args {}
if {[strap_setting LFVA_STRAP_VIA_COLUMNS ""] ne ""} {
    set stack_args [list -max_columns [strap_setting LFVA_STRAP_VIA_COLUMNS ""]]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$stack_args

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run north to south on
# Metal4. Metal5 straps across each macro pick them up, and TopMetal1
# passes over it. VDD! covers only the 39 um next to the pin edge, and
# the 15 um pitch puts at least two VDD straps there in either
# orientation.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R0 MX} -halo {10.0 10.0 10.0 10.0} \
    -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
