# ======================================================================
# unit_regions_drop.tcl  Unit regions dropped after global placement
# ======================================================================

# The regions of unit_regions.tcl hold the units apart during global
# placement only. Sourced as the step after the flow's global placement,
# this drops them, so that the reset trees, the spare cells and the
# flow's buffers find free rows anywhere, and then runs the flow's own
# step after global placement. The capture regions stay.
# unit_regions.tcl sources it for the procedure alone.

proc drop_unit_regions {expected} {
    set block [ord::get_db_block]
    set dropped 0
    foreach region [$block getRegions] {
        if {![string match unit_* [$region getName]]} {
            continue
        }
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr dropped
    }
    if {$expected ne "" && $dropped != $expected} {
        utl::error FLW 935 "Dropped $dropped unit regions, expected $expected."
    }
    return $dropped
}

if {![info exists ::unit_regions_proc_only]} {
    drop_unit_regions 4
    utl::info FLW 936 "Dropped the 4 unit regions after global placement."
    source [file join [file dirname [info script]] global_place_post.tcl]
}
