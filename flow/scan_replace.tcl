# ======================================================================
# scan_replace.tcl  Every flop swapped for its scan twin
# ======================================================================

# The stock scan_replace crashes on this kit once the power grid exists,
# so the swap is done on the database before the grid. Each flop is
# rebuilt under its own name with the twin's master. SCE joins scan_en
# and SCD stays open until the chains are stitched after placement.

source [file join [file dirname [info script]] db_procs.tcl]

set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $cell -> plain size]} {
        continue
    }
    set twin [find_master sg13g2_sdfrbp${plain}_$size]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 920 "Swapped $swapped flops for scan flops."
