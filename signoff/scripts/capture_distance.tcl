# ======================================================================
# capture_distance.tcl  Capture registers near their macro's outputs
# ======================================================================

set check capture_distance
source [file join [file dirname [info script]] layout_session.tcl]

set limit [env_or CAPTURE_LIMIT_UM 100.0]

title "Capture-register distance"
read_layout
set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------
# Each macro output to the flops it reaches
# ----------------------------------------------------------------------

set macros 0
set pins 0
set worst 0.0
set worst_name ""
set misses {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set macro_worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName] drives no net"
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName] has no shape"
      continue
    }
    set flops [fanout_flops $net]
    if {[llength $flops] == 0} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName] reaches no flop"
      continue
    }
    foreach flop $flops {
      if {[[$flop getMaster] isBlock]} {
        continue
      }
      set box [$flop getBBox]
      set flop_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set flop_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / double($units)}]
      if {$distance > $macro_worst} {
        set macro_worst $distance
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[$inst getName]/[[$iterm getMTerm] getName] to [$flop getName]"
      }
      if {$distance > $limit} {
        lappend misses [format "%s/%s to %s is %.1f um" [$inst getName] [[$iterm getMTerm] getName] [$flop getName] $distance]
      }
    }
  }
  puts [format "  %-32s worst %7.1f um" [$inst getName] $macro_worst]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts [format "  %d macros, %d output pins, worst %.1f um (%s), limit %.1f um" $macros $pins $worst $worst_name $limit]
puts "FIGURE capture_distance_um [format %.1f $worst]"
if {$macros != 6 || $pins != 384} {
  fail_now "expected 6 macros and 384 output pins, found $macros and $pins"
}
foreach miss [lrange $misses 0 19] {
  puts "  miss  $miss"
}
if {[llength $misses] > 0} {
  fail_now "[llength $misses] capture registers or pins miss the rule"
}
puts "$check: PASS"
