# ======================================================================
# power_estimate.tcl  Workload power from SAIF activity at typical
# ======================================================================

set check power_estimate
source [file join [file dirname [info script]] layout_session.tcl]

set corner typ_1p20V_25C
set out [env_or POWER_DIR [file join [env_or CHECK_DIR build/checks] power]]
file mkdir $out

title "Inputs"
read_layout

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

set kit [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set cell_liberty [env_or CELL_LIBERTY [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
if {![file exists $cell_liberty]} {
  fail_now "no cell Liberty at $cell_liberty"
}
read_liberty $cell_liberty
puts "  Liberty      $cell_liberty"

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macros] {
  set view [file join $kit sg13g2_sram lib ${master}_$corner.lib]
  if {![file exists $view]} {
    fail_now "no typical Liberty of the macro $master at $view"
  }
  read_liberty $view
  puts "  Liberty      $view"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

read_constraints
set parasitics [read_parasitics $corner typical 0]

# Pins on a clock tree take their activity from the clock, not from the
# SAIF, so each clock is set to the period that the bench ran it at. The
# grade's register clock runs faster in the bench than its SDC period.
set bench_clocks [env_or BENCH_CLOCKS ""]
if {$bench_clocks eq ""} {
  fail_now "no bench clock periods given (set BENCH_CLOCKS)"
}
foreach {name period} $bench_clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail_now "the bench runs $name, which the SDC does not define"
  }
  set signed [get_property $clock period]
  if {abs($signed - $period) < 0.0005} {
    puts [format "  clock        %-12s %8.3f ns in the SDC and the bench" $name $period]
    continue
  }
  create_clock -name $name -period $period [get_property $clock sources]
  puts [format "  clock        %-12s %8.3f ns in the SDC, taken at the bench's %.3f ns" $name $signed $period]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

set saif  [env_or SAIF ""]
set scope [env_or SAIF_SCOPE ""]
if {$saif eq "" || ![file exists $saif]} {
  fail_now "no SAIF at '$saif'"
}
if {[catch {read_saif -scope $scope $saif} message]} {
  fail_now "could not read $saif: $message"
}
puts "  activity     $saif (scope $scope)"

title "Activity annotation"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin eq "saif"} {
      set annotated $count
    }
    if {$origin ne "Total"} {
      incr pins $count
    }
  }
}
if {$pins == 0} {
  fail_now "no pin counts in the annotation report"
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

title "Power at $corner ($parasitics parasitics)"
report_power
report_power > [file join $out power.rpt]

set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
lassign [lrange $groups 0 3] internal switching leakage total
set clock_total [lindex $groups 15]

puts ""
puts "FIGURE power_mw [format %.3f [expr {$total * 1e3}]]"
puts "FIGURE clock_power_mw [format %.3f [expr {$clock_total * 1e3}]]"
puts "FIGURE internal_power_mw [format %.3f [expr {$internal * 1e3}]]"
puts "FIGURE switching_power_mw [format %.3f [expr {$switching * 1e3}]]"
puts "FIGURE leakage_power_mw [format %.5f [expr {$leakage * 1e3}]]"
foreach {group first} {sequential 4 combinational 8 macro 16} {
  puts "FIGURE ${group}_power_mw [format %.3f [expr {[lindex $groups [expr {$first + 3}]] * 1e3}]]"
}
puts "FIGURE activity_annotated_pct [format %.2f [expr {100.0 * $annotated / $pins}]]"
puts "FIGURE activity_pins $pins"

# ----------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------

# Every instance of the layout gets a row, fill and tap cells included,
# because the IR estimate expects one for each.
set values [dict create]
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {[get_lib_cells -quiet */[[$inst getMaster] getName]] ne ""} {
    dict set values [$inst getName] [sta::instance_power $sta_inst $scene]
  }
}

set table [file join $out instances.tsv]
set stream [open $table w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set sum 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set row {0.0 0.0 0.0 0.0}
  if {[dict exists $values $name]} {
    set row [dict get $values $name]
  }
  # Names are written without the DEF's escapes, as the clock-tree report
  # and the IR estimate look them up.
  puts $stream [join [concat [list [string map {\\ {}} $name] [[$inst getMaster] getName]] \
                          [lmap value $row {format %.6e $value}]] \t]
  set sum [expr {$sum + [lindex $row 3]}]
  incr rows
}
close $stream
puts "  instances    $rows rows, [format %.3f [expr {$sum * 1e3}]] mW, in $table"
