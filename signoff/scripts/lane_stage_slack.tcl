# ======================================================================
# lane_stage_slack.tcl  Worst setup slack of each lane stage
# ======================================================================

set check lane_stage_slack
source [file join [file dirname [info script]] layout_session.tcl]

set role          slow
set lane_pattern  {u_lane([0-9]+)}
set stage_pattern [env_or STAGE_PATTERN {(?:^|_)(?:stage_?)?([0-9]+)$}]
set allow_placed  [expr {[env_or PLACED 0] eq "1"}]

title "Lane stage slack, $role corner"
read_layout
set corner [read_corner $role]
read_constraints
set parasitics [read_parasitics $corner $role $allow_placed]
if {$parasitics eq "placed"} {
  puts "  note         slacks are from the placed layout, not the routed one"
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

# An endpoint is the D pin of a flop. Its group is the lane, the unit below
# the lane (u_weight, u_blend) and the stage number that ends the register's
# name (horner_3, level_7, stage3), with escapes, bit and suffix taken off.
set groups [dict create]
set members [dict create]
set lanes {}
set unconstrained 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [string map {\\ ""} [[instance_of $pin] getName]]
  regsub {\$_[A-Za-z0-9_]+$} $name "" name
  regsub {(_reg)?(\[[0-9]+\])?$} $name "" name
  set parts [split $name ./]
  set lane ""
  set unit ""
  foreach part [lrange $parts 0 end-1] {
    if {$lane eq ""} {
      regexp "^$lane_pattern\$" $part -> lane
    } elseif {$unit eq "" && [string match u_* $part]} {
      set unit $part
    }
  }
  if {$lane eq ""} {
    continue
  }
  if {$lane ni $lanes} {
    lappend lanes $lane
  }
  set register [lindex $parts end]
  set stage ""
  regexp -nocase $stage_pattern $register -> stage
  if {$stage eq ""} {
    set key [list 1000 $unit other]
  } else {
    set key [list [scan $stage %d] $unit "stage $stage"]
  }
  if {![dict exists $members $key] || $register ni [dict get $members $key]} {
    dict lappend members $key $register
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unconstrained
    dict lappend groups $key $lane ""
    continue
  }
  dict lappend groups $key $lane $slack
}
set lanes [lsort -integer $lanes]
if {[dict size $groups] == 0} {
  fail_now "no flop under u_laneN, so there is nothing to report"
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

title "Worst setup slack by lane and stage at $corner ($parasitics parasitics), ns"
set header [format "  %-24s" stage]
foreach lane $lanes {
  append header [format " %10s" "lane $lane"]
}
puts "$header   endpoints  registers"
set failed 0
set stages 0
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $groups]]] {
  lassign $key number unit label
  set worst [dict create]
  set count 0
  foreach {lane slack} [dict get $groups $key] {
    incr count
    if {$slack eq ""} {
      continue
    }
    if {![dict exists $worst $lane] || $slack < [dict get $worst $lane]} {
      dict set worst $lane $slack
    }
  }
  set line [format "  %-24s" [string trim "$unit $label"]]
  foreach lane $lanes {
    if {[dict exists $worst $lane]} {
      append line [format " %10.3f" [dict get $worst $lane]]
    } else {
      append line [format " %10s" -]
      if {$label ne "other"} {
        set failed 1
      }
    }
  }
  if {$label eq "other"} {
    puts "$line   $count"
  } else {
    puts "$line   $count  [join [lsort [dict get $members $key]] {, }]"
  }
  if {$label ne "other"} {
    incr stages
  }
}
puts ""
puts "  $unconstrained lane endpoints are unconstrained"
if {$stages == 0} {
  puts "  no register name under a lane matches '$stage_pattern'"
  set failed 1
}
if {$failed} {
  puts "  a stage has no constrained endpoint in some lane (shown as -)"
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
exit 0
