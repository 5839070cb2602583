# ======================================================================
# lead_fault_load.tcl  Clock load that makes one SRAM late
# ======================================================================

set check lead_fault_load
source [file join [file dirname [info script]] layout_session.tcl]

# Inputs
set macro_name [env_or LEAD_MACRO ""]
set lead_range [env_or LEAD_RANGE ""]
set margin     [env_or LEAD_FAULT_MARGIN 0.10]
set sdc_file   [env_or SDC ""]

if {$macro_name eq ""} {
  fail_now "no macro given (set LEAD_MACRO)"
}
if {[llength $lead_range] != 2 || ![string is double -strict [lindex $lead_range 0]]
    || ![string is double -strict [lindex $lead_range 1]]} {
  fail_now "LEAD_RANGE is '$lead_range', not two values in ns"
}
if {![string is double -strict $margin] || $margin <= 0} {
  fail_now "LEAD_FAULT_MARGIN is '$margin', not a positive value in ns"
}

title "Lead fault load for $macro_name"
read_layout
set corner [read_corner slow]
read_constraints
set parasitics [read_parasitics $corner slow 0]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail_now "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# ----------------------------------------------------------------------
# Macro clock net and its driver
# ----------------------------------------------------------------------

set inst [[ord::get_db_block] findInst $macro_name]
if {$inst eq "NULL"} {
  fail_now "no instance $macro_name in the layout"
}
set clock_net [[$inst findITerm A_CLK] getNet]
if {$clock_net eq "NULL"} {
  fail_now "$macro_name has no net on A_CLK"
}
set driver [$clock_net getFirstOutput]
if {$driver eq "NULL"} {
  fail_now "[$clock_net getName] has no driver"
}
set timed_net [get_nets -quiet [list [$clock_net getName]]]
if {[llength $timed_net] != 1} {
  fail_now "the timer finds no net [$clock_net getName]"
}

set clock_pin ""
set flop_clock [dict create]
foreach pin [all_registers -clock_pins] {
  set owner [instance_of $pin]
  if {[$owner getName] eq $macro_name} {
    set clock_pin $pin
  } elseif {[is_flop [$owner getMaster]]} {
    dict set flop_clock [$owner getName] $pin
  }
}
if {$clock_pin eq ""} {
  fail_now "A_CLK of $macro_name is not a register clock pin"
}

# ----------------------------------------------------------------------
# Present lead
# ----------------------------------------------------------------------

# The registers around the macro and the lead are those of the lead
# check: launch into its inputs, capture from A_DOUT, and the mean of
# their clock arrivals less that at A_CLK.
set around [dict create]
foreach flop [macro_neighbours $inst] {
  if {[dict exists $flop_clock [$flop getName]]} {
    dict set around [$flop getName] [dict get $flop_clock [$flop getName]]
  }
}
if {[dict size $around] == 0} {
  fail_now "no register around $macro_name has a clock pin"
}
set sum 0.0
foreach pin [dict values $around] {
  set sum [expr {$sum + [arrival $pin]}]
}
set start_arrival [arrival $clock_pin]
set lead [expr {$sum / [dict size $around] - $start_arrival}]

# A load on the macro's own clock net delays only A_CLK, so it lowers the
# lead. The fault aims below the range's lower bound by the margin.
set low    [lindex $lead_range 0]
set target [expr {$low - $margin}]
set needed [expr {$lead - $target}]
puts "  clock net    [$clock_net getName], driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
puts [format "  lead         %.3f ns at $corner ($parasitics parasitics), %d registers" $lead [dict size $around]]
puts [format "  target       %.3f ns, %.2f ns below the bound of %.2f ns" $target $margin $low]
if {$needed <= 0} {
  fail_now [format "the lead of %.3f ns is already below the target" $lead]
}

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

proc shift_with {load} {
  set_load $load $::timed_net
  return [expr {[arrival $::clock_pin] - $::start_arrival}]
}

# The load, in the SDC's capacitance unit, is doubled until A_CLK is late
# enough and then bisected between the last two values.
set high 0.01
while {[shift_with $high] < $needed} {
  set high [expr {$high * 2.0}]
  if {$high > 1000.0} {
    fail_now [format "no load up to 1000 delays A_CLK by %.3f ns" $needed]
  }
}
set low_load [expr {$high / 2.0}]
for {set step 0} {$step < 12} {incr step} {
  set middle [expr {($low_load + $high) / 2.0}]
  if {[shift_with $middle] >= $needed} {
    set high $middle
  } else {
    set low_load $middle
  }
}
set digit [expr {pow(10, floor(log10($high)) - 2)}]
set load [format %.6g [expr {ceil($high / $digit) * $digit}]]
set shift [shift_with $load]
if {$shift < $needed} {
  fail_now [format "a load of %s delays A_CLK by only %.3f ns" $load $shift]
}
puts [format "  load         %s, A_CLK later by %.3f ns, lead %.3f ns" $load $shift [expr {$lead - $shift}]]

# ----------------------------------------------------------------------
# Constraint
# ----------------------------------------------------------------------

if {$sdc_file eq "" || [catch {open $sdc_file a} file]} {
  fail_now "can't append to the SDC '$sdc_file'"
}
set line "set_load $load \[get_nets [list [$clock_net getName]]\]"
puts $file $line
close $file
puts "  written      $line >> $sdc_file"
exit 0
