# ======================================================================
# sram_clock_lead.tcl  SRAM clock lead and hold into the macros
# ======================================================================

set check sram_clock_lead
source [file join [file dirname [info script]] layout_session.tcl]

set role [run_corners {slow fast} [info script]]

title "SRAM clock lead, $role corner"
read_layout
set corner [read_corner $role]
read_constraints
set parasitics [read_parasitics $corner $role 0]

proc value_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------

set flop_clock [dict create]
set macro_clock [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [instance_of $pin]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_clock [$inst getName] $pin
  } elseif {[is_flop $master]} {
    dict set flop_clock [$inst getName] $pin
  }
}
if {[dict size $macro_clock] == 0} {
  fail_now "no clocked macro in the layout"
}

# ----------------------------------------------------------------------
# Lead and hold at each macro
# ----------------------------------------------------------------------

# The registers around a macro are those that launch into its inputs and
# those that capture A_DOUT. Lead is the late arrival at their clock pins
# minus the late arrival at A_CLK, so a positive lead clocks the macro first.
title "Lead and hold at $corner ($parasitics parasitics), ns"
puts [format "  %-30s %7s %6s %8s %8s %8s %10s %10s" \
  macro A_CLK flops "lead min" mean max "hold DIN" "hold ADDR"]
set leads {}
set worst_hold ""

# A range of each macro's mean lead at slow (LEAD_RANGE, two values in ns)
# is checked where a layout derives one.
set lead_range [env_or LEAD_RANGE ""]
if {$lead_range ne "" && ([llength $lead_range] != 2 || ![string is double -strict [lindex $lead_range 0]]
                          || ![string is double -strict [lindex $lead_range 1]])} {
  fail_now "LEAD_RANGE is '$lead_range', not two values in ns"
}
set failed 0
foreach name [lsort [dict keys $macro_clock]] {
  set clock_pin [dict get $macro_clock $name]
  set clock_arrival [value_of $clock_pin arrival_max_rise]
  if {$clock_arrival eq ""} {
    puts [format "  %-30s no clock arrival at A_CLK" $name]
    set failed 1
    continue
  }
  set inst [[ord::get_db_block] findInst $name]

  set around [dict create]
  foreach flop [macro_neighbours $inst] {
    if {[dict exists $flop_clock [$flop getName]]} {
      dict set around [$flop getName] 1
    }
  }

  set macro_leads {}
  foreach flop [dict keys $around] {
    set value [value_of [dict get $flop_clock $flop] arrival_max_rise]
    if {$value ne ""} {
      lappend macro_leads [expr {$value - $clock_arrival}]
    }
  }

  set hold_din ""
  set hold_addr ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    set port [get_property $pin lib_pin_name]
    if {[string match A_DIN* $port]} {
      set variable hold_din
    } elseif {[string match A_ADDR* $port]} {
      set variable hold_addr
    } else {
      continue
    }
    set slack [value_of $pin slack_min]
    if {$slack ne "" && ([set $variable] eq "" || $slack < [set $variable])} {
      set $variable $slack
    }
  }

  if {[llength $macro_leads] == 0} {
    puts [format "  %-30s %7.3f no register around it has a clock arrival" $name $clock_arrival]
    set failed 1
    continue
  }
  set sorted [lsort -real $macro_leads]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  lappend leads {*}$macro_leads
  set shown {}
  foreach slack [list $hold_din $hold_addr] {
    if {$slack eq ""} {
      lappend shown none
      set failed 1
    } else {
      lappend shown [format %.3f $slack]
      if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
      }
    }
  }
  set mean [expr {$sum / [llength $sorted]}]
  puts [format "  %-30s %7.3f %6d %8.3f %8.3f %8.3f %10s %10s" $name $clock_arrival \
    [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] {*}$shown]
  if {$role eq "slow" && $lead_range ne "" && ($mean < [lindex $lead_range 0] || $mean > [lindex $lead_range 1])} {
    puts [format "    mean lead %.3f ns is outside %.2f to %.2f ns" $mean {*}$lead_range]
    set failed 1
  }
  if {"none" in $shown} {
    puts "    no hold check was read at some of its A_DIN or A_ADDR pins"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
if {[llength $leads] > 0} {
  set sorted [lsort -real $leads]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  puts [format "  lead over every macro     min %.3f  mean %.3f  max %.3f ns" \
    [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}
if {$worst_hold eq ""} {
  puts "  no hold check was read at A_DIN or A_ADDR"
  set failed 1
} else {
  puts [format "  worst hold into A_DIN and A_ADDR  %.3f ns" $worst_hold]
  if {$worst_hold < 0} {
    puts "  hold into the macros is negative"
    set failed 1
  }
}
puts ""
if {$failed} {
  puts "$check: FAIL at $role"
  exit 1
}
puts "$check: $role done"
exit 0
