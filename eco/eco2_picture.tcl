# ======================================================================
# eco2_picture.tcl  Picture of ECO 2's nets and spare cells
# ======================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# The changed nets in one colour and the used spare cells in another, over
# the part of lane 0's band that holds them
set handle [open $::env(CHANGED_NETS)]
while {[gets $handle line] >= 0} {
    if {[llength $line] > 0} {
        select -type Net -name [lindex $line 0] -highlight 0
    }
}
close $handle
set handle [open $::env(SPARES_USED)]
while {[gets $handle line] >= 0} {
    if {[llength $line] > 0 && ![string match #* $line]} {
        select -type Inst -name [lindex $line 0] -highlight 1
    }
}
close $handle

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
