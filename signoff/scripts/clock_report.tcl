# ======================================================================
# clock_report.tcl  Clock skew and insertion delay at each corner
# ======================================================================

set check clock_report
source [file join [file dirname [info script]] layout_session.tcl]

set role [run_corners {slow fast typical} [info script]]

title "Clock report, $role corner"
read_layout
set corner [read_corner $role]
read_constraints
set parasitics [read_parasitics $corner $role 0]

# ----------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------

# Register sinks are the flops' clock pins. Macro clock pins are listed
# apart, because their lead is set on purpose.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

title "Insertion delay and skew at $corner ($parasitics parasitics), ns"
puts [format "  %-12s %7s %8s %8s %8s %8s   %6s %8s %8s" \
  clock sinks min mean max skew macros min max]
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set unread {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [instance_of $pin]
    set master [$inst getMaster]
    if {![is_flop $master] && ![$master isBlock]} {
      continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unread [get_full_name $pin]
    } elseif {[$master isBlock]} {
      lappend macros $value
    } else {
      lappend flops $value
    }
  }
  if {[llength $flops] == 0} {
    puts [format "  %-12s no register clock pin with an arrival" $name]
    set failed 1
    continue
  }
  if {[llength $unread] > 0} {
    puts [format "  %-12s %d clock pins without an arrival: %s" $name [llength $unread] [lrange $unread 0 3]]
    set failed 1
  }
  lassign [summary $flops] low mean high
  set line [format "  %-12s %7d %8.3f %8.3f %8.3f %8.3f" $name [llength $flops] $low $mean $high [expr {$high - $low}]]
  if {[llength $macros] > 0} {
    lassign [summary $macros] macro_low macro_mean macro_high
    append line [format "   %6d %8.3f %8.3f" [llength $macros] $macro_low $macro_high]
  }
  puts $line
  puts "FIGURE clock_latency_${name}_${role}_ns [format %.3f $mean]"
  puts "FIGURE clock_skew_${name}_${role}_ns [format %.3f [expr {$high - $low}]]"
}

# Arrival at every register clock pin, for the arrival check of a later
# layout
set out [env_or CHECK_DIR build/checks]
file mkdir $out
set arrivals [dict create]
set table [open [file join $out clock_arrivals_$role.tsv] w]
foreach pin [all_registers -clock_pins] {
  set value [arrival $pin]
  if {$value ne ""} {
    dict set arrivals [get_full_name $pin] $value
    puts $table "[get_full_name $pin]\t[format %.4f $value]"
  }
}
close $table

puts ""
if {$failed} {
  puts "$check: FAIL at $role"
  exit 1
}
puts "$check: $role done"
exit 0
