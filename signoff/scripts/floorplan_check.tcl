# ======================================================================
# floorplan_check.tcl  Placed design against the floorplan and scan plan
# ======================================================================

# Targets of the frozen outline. A configuration whose outline departs
# from it gives its own figures in its flow settings, read below.
set util_min      50.0
set util_max      58.0
set util_start    53
set util_band     0.5
set aspect        4.0
set aspect_band   0.01
set aspect_of     core
set macro_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_count   6
set chain_count   8
set top_layer     Metal5
set scan_clocks   {clk s_axi_aclk}

set check    floorplan_check
set failures {}
source [file join [file dirname [info script]] layout_session.tcl]

# Each figure is taken from the flow settings where they set it, and the
# frozen outline's figure above stands otherwise.
foreach {variable setting} {util_min LFVA_CHECK_UTIL_MIN util_max LFVA_CHECK_UTIL_MAX
                            util_start LFVA_CHECK_UTIL_START util_band LFVA_CHECK_UTIL_BAND
                            aspect LFVA_ASPECT aspect_band LFVA_CHECK_ASPECT_BAND} {
  set value [flow_setting $setting 0]
  if {$value eq ""} {
    continue
  }
  if {![string is double -strict $value]} {
    fail_now "$setting = '$value' in the flow settings is not a number"
  }
  set $variable $value
}
set value [flow_setting LFVA_CHECK_ASPECT_OF 0]
if {$value ne ""} {
  if {$value ni {core die}} {
    fail_now "LFVA_CHECK_ASPECT_OF = '$value' in the flow settings is neither core nor die"
  }
  set aspect_of $value
}

proc item {name ok detail} {
  global failures
  if {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    lappend failures $name
  }
  puts [format "  %-22s %-5s %s" $name $verdict $detail]
}

proc is_spare {inst} {
  return [expr {$::spare_prefix ne "" && [string match "$::spare_prefix*" [$inst getName]]}]
}

proc is_used {inst} {
  return [dict exists $::used [$inst getName]]
}

# Used spare cells of an ECO's list, by name, with their function
proc read_used {path} {
  if {$::spare_prefix eq ""} {
    fail_now "SPARES_USED is given without SPARE_PREFIX"
  }
  if {![file isfile $path]} {
    fail_now "no list of used spares at $path"
  }
  if {[catch {open $path} file]} {
    fail_now "can't read the list of used spares $path: $file"
  }
  set used [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set text [lindex [split $line #] 0]
    if {![regexp {^\s*(\S+)(?:\s+(.*\S))?\s*$} $text -> name function]} {
      continue
    }
    if {![string match "$::spare_prefix*" $name]} {
      fail_now "$path:$number: $name does not start with the spare prefix '$::spare_prefix'"
    }
    if {$function eq ""} {
      fail_now "$path:$number: $name is given no function"
    }
    if {[dict exists $used $name]} {
      fail_now "$path:$number: $name is listed twice"
    }
    dict set used $name $function
  }
  close $file
  return $used
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set def_file   [env_or DEF ""]
set synth_def  [env_or SYNTH_DEF build/lfva/synth/lfva.def]
set scan_stage [env_or SCAN_STAGE stitched]

# Spare cells, named by a prefix, are counted apart and kept off the scan
# chains. Without a prefix every cell counts as logic. The flops of an
# ECO's list of used spares (SPARES_USED) belong on the chains.
set spare_prefix [env_or SPARE_PREFIX ""]
set spares_used  [env_or SPARES_USED ""]
set used [dict create]

title "Inputs"
if {$def_file eq ""} {
  fail_now "no DEF given (set DEF)"
}
if {![file exists $def_file]} {
  fail_now "no DEF at $def_file"
}
if {$scan_stage ni {stitched unstitched}} {
  fail_now "SCAN_STAGE must be stitched or unstitched, not $scan_stage"
}
set lef_files [lef_files]
puts "  DEF          $def_file"
puts "  netlist DEF  $synth_def"
puts "  settings     [env_or FLOW_CONFIG flow/config.mk]"
puts "  scan stage   $scan_stage"
if {$spare_prefix ne ""} {
  puts "  spare prefix $spare_prefix"
}
if {$spares_used ne ""} {
  set used [read_used $spares_used]
  puts "  used spares  $spares_used ([dict size $used] cells)"
}
foreach lef $lef_files {
  puts "  LEF          $lef"
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  fail_now "could not read $def_file: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "$def_file holds no design"
}
set dbu_per_um [$block getDefUnits]
set die  [$block getDieArea]
set core [$block getCoreArea]

set strangers {}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} {
    lappend strangers $name
  }
}
if {[llength $strangers] > 0} {
  fail_now "listed spares not in the DEF: [lrange $strangers 0 4]"
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

title "Flow settings"

# The project's own file must state the top layer, so the platform's
# default is left out of this query.
set max_layer [flow_setting MAX_ROUTING_LAYER 0]
item max_routing_layer [expr {$max_layer eq $top_layer}] \
  "MAX_ROUTING_LAYER = '$max_layer', wanted $top_layer"

# The starting utilization is the flow's CORE_UTILIZATION in percent, or
# the floorplan script's LFVA_UTILIZATION as a fraction.
set util_setting ""
foreach name {CORE_UTILIZATION LFVA_UTILIZATION} {
  set value [flow_setting $name 0]
  if {$value ne ""} {
    set util_setting $name
    break
  }
}
if {$util_setting eq ""} {
  puts "  no starting utilization is set, so only the placed figure is checked"
} elseif {![string is double -strict $value]} {
  item start_utilization 0 "$util_setting = '$value' is not a number"
} else {
  set percent [expr {$value <= 1.0 ? 100.0 * $value : double($value)}]
  item start_utilization [expr {abs($percent - $util_start) < 0.01}] \
    "$util_setting = $value, wanted $util_start%"
}

set halo_setting [flow_setting MACRO_PLACE_HALO 1]
puts "  MACRO_PLACE_HALO = '$halo_setting'"

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

proc is_filler {master} {
  set type [$master getType]
  if {[string match *SPACER* $type]} {
    return 1
  }
  return [regexp {(^|_)(fill|decap)} [$master getName]]
}

proc is_scan_flop {master} {
  set pins [master_pins $master]
  return [expr {[is_flop $master] && "SCD" in $pins && "SCE" in $pins}]
}

proc is_clock_gate {master} {
  set pins [master_pins $master]
  return [expr {"GCLK" in $pins && "CLK" in $pins}]
}

# A buffer-like cell has one signal input and one signal output, such as a
# buffer, an inverter or a delay cell.
proc single_arc {master} {
  if {![$master isCore] || [is_flop $master]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return ""
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

title "Utilization"
set cell_area  0.0
set macro_area 0.0
set filler_count 0
set spare_area 0.0
set spare_count 0
set unplaced {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[is_filler $master]} {
    incr filler_count
    lappend cells $inst
  } elseif {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    lappend cells $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail_now "the core area is empty"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  %-22s %12.0f um2" "standard cells" $cell_area]
puts [format "  %-22s %12.0f um2" "macros" $macro_area]
puts [format "  %-22s %12.0f um2  (%.1f x %.1f um)" "core" $core_area [um [$core dx]] [um [$core dy]]]
puts [format "  %-22s %12d" "fill and decap cells" $filler_count]
if {$spare_prefix ne ""} {
  puts [format "  %-22s %12.0f um2  (%d cells)" "spare cells" $spare_area $spare_count]
  puts [format "  %-22s %12.1f%%" "with spare cells" \
          [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
}
item placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"
item utilization [expr {$utilization >= $util_min && $utilization <= $util_max}] \
  [format "%.1f%% with macros after repair, wanted %.0f to %.0f%%" $utilization $util_min $util_max]

# ----------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------

title "Outline"

proc box_text {box} {
  return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc same_box {box setting} {
  if {[llength $setting] != 4} {
    return 0
  }
  foreach value $setting {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  lassign $setting x0 y0 x1 y1
  return [expr {abs([um [$box xMin]] - $x0) < 0.005 && abs([um [$box yMin]] - $y0) < 0.005
                && abs([um [$box xMax]] - $x1) < 0.005 && abs([um [$box yMax]] - $y1) < 0.005}]
}

set die_setting  [flow_setting DIE_AREA 0]
set core_setting [flow_setting CORE_AREA 0]
item die_outline [same_box $die $die_setting] \
  "die [box_text $die], DIE_AREA '$die_setting'"
item core_outline [same_box $core $core_setting] \
  "core [box_text $core], CORE_AREA '$core_setting'"

set aspect_box [expr {$aspect_of eq "die" ? $die : $core}]
set box_aspect [expr {double([$aspect_box dx]) / [$aspect_box dy]}]
item aspect [expr {abs($box_aspect - $aspect) <= $aspect * $aspect_band}] \
  [format "$aspect_of %.3f:1, wanted %.1f:1 within %.0f%%" $box_aspect $aspect [expr {100 * $aspect_band}]]

# The floorplan's utilization is that of the synthesized netlist, before
# scan flops, taps and the flow's buffers, with the macros counted.
proc netlist_area {def_path} {
  set area 0.0
  set count 0
  set missing {}
  set in_components 0
  set file [open $def_path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend missing $master_name
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  close $file
  return [list $area $count [lsort -unique $missing]]
}

if {![file exists $synth_def]} {
  item floorplan_utilization 0 "no synthesized netlist DEF at $synth_def"
} else {
  lassign [netlist_area $synth_def] netlist_area netlist_count unknown
  if {$netlist_count == 0 || [llength $unknown] > 0} {
    item floorplan_utilization 0 "$netlist_count instances read from $synth_def, unknown masters: [lrange $unknown 0 4]"
  } else {
    set start [expr {100.0 * $netlist_area / $core_area}]
    item floorplan_utilization [expr {abs($start - $util_start) <= $util_band}] \
      [format "%.1f%% (%d instances, %.0f um2 with macros), wanted %.0f%% within %.1f" \
         $start $netlist_count $netlist_area $util_start $util_band]
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

title "Macros"

# The halo comes from the DEF where the flow wrote one, else from the
# flow's MACRO_PLACE_HALO, which holds x and y.
proc macro_halo {inst} {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    return [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  set values $::halo_setting
  if {[llength $values] == 1} {
    set values [list $values $values]
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]
      || ![string is double -strict [lindex $values 1]]} {
    return ""
  }
  lassign $values x y
  return [list $x $y $x $y]
}

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set columns [dict create]
set macro_boxes {}
set halo_missing 0
puts [format "  %-36s %-5s %-6s %9s %9s %9s %9s" instance lane orient x0 y0 x1 y1]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set halo [macro_halo $inst]
  if {$halo eq ""} {
    set halo {0 0 0 0}
    set halo_missing 1
  }
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1 $halo]
  set lane ""
  set half ""
  regexp {u_lane([0-9]+)} $name -> lane
  regexp {u_sram_(lo|hi)} $name -> half
  puts [format "  %-36s %-5s %-6s %9.2f %9.2f %9.2f %9.2f" $name $lane [$inst getOrient] $x0 $y0 $x1 $y1]
  if {$lane eq "" || $half eq ""} {
    item macro_name 0 "$name names no lane (u_laneN) or half (u_sram_lo, u_sram_hi)"
    continue
  }
  if {[dict exists $columns $lane $half]} {
    item macro_name 0 "lane $lane has two $half macros"
    continue
  }
  dict set columns $lane $half [list $inst $x0 $y0 $x1 $y1 $halo]
}

if {$halo_missing} {
  item halo 0 "no halo in the DEF nor a usable MACRO_PLACE_HALO"
} else {
  item halo 1 "[lindex $macro_boxes 0 5] um (left bottom right top)"
}

set masters_ok 1
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    set masters_ok 0
    item macro_master 0 "[$inst getName] is [[$inst getMaster] getName]"
  }
}
item macro_count [expr {[llength $macros] == $macro_count && $masters_ok}] \
  "[llength $macros] macros, wanted $macro_count of $macro_master"

set lanes [lsort -integer [dict keys $columns]]
item lanes [expr {$lanes eq {0 1 2}}] "lanes with macros: $lanes"

set centers {}
foreach lane $lanes {
  foreach half {lo hi} {
    if {![dict exists $columns $lane $half]} {
      item pair_lane$lane 0 "lane $lane has no u_sram_$half"
    }
  }
  if {![dict exists $columns $lane lo] || ![dict exists $columns $lane hi]} {
    continue
  }
  lassign [dict get $columns $lane lo] lo lo_x0 lo_y0 lo_x1 lo_y1 lo_halo
  lassign [dict get $columns $lane hi] hi hi_x0 hi_y0 hi_x1 hi_y1 hi_halo

  # A macro counts as on an edge when its outer side lies within its halo
  # (plus 1 um of grid) of the core boundary.
  set north_gap [expr {$core_y1 - $lo_y1}]
  set south_gap [expr {$hi_y0 - $core_y0}]
  set north_limit [expr {[lindex $lo_halo 3] + 1.0}]
  set south_limit [expr {[lindex $hi_halo 1] + 1.0}]
  item lo_lane$lane [expr {[$lo getOrient] eq "R0" && $north_gap >= 0 && $north_gap <= $north_limit}] \
    [format "u_sram_lo %s, %.2f um from the north core edge" [$lo getOrient] $north_gap]
  item hi_lane$lane [expr {[$hi getOrient] eq "MX" && $south_gap >= 0 && $south_gap <= $south_limit}] \
    [format "u_sram_hi %s, %.2f um from the south core edge" [$hi getOrient] $south_gap]

  set lo_center [expr {($lo_x0 + $lo_x1) / 2.0}]
  set hi_center [expr {($hi_x0 + $hi_x1) / 2.0}]
  set offset [expr {abs($lo_center - $hi_center)}]
  item column_lane$lane [expr {$offset <= 1.0}] \
    [format "pair centers %.2f and %.2f um" $lo_center $hi_center]
  lappend centers [list $lane $lo_center]
}

set order {}
foreach entry [lsort -real -index 1 $centers] {
  lappend order [lindex $entry 0]
}
item lane_order [expr {$order eq [lsort -integer $order] && [llength $order] == 3}] \
  "lanes from west to east: $order"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

title "Keep-outs"
set in_halo {}
set fill_in_halo 0
set over_macro {}
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1 halo
    lassign $halo hl hb hr ht
    if {$x1 <= $mx0 - $hl || $x0 >= $mx1 + $hr || $y1 <= $my0 - $hb || $y0 >= $my1 + $ht} {
      continue
    }
    if {$x1 <= $mx0 || $x0 >= $mx1 || $y1 <= $my0 || $y0 >= $my1} {
      lappend in_halo "[$inst getName] ($name)"
      if {[is_filler [$inst getMaster]]} {
        incr fill_in_halo
      }
    } else {
      lappend over_macro "[$inst getName] ($name)"
    }
  }
}
item cells_over_macros [expr {[llength $over_macro] == 0}] \
  "[llength $over_macro] cells [lrange $over_macro 0 2]"
item cells_in_halos [expr {[llength $in_halo] == 0}] \
  "[llength $in_halo] cells ($fill_in_halo fill or decap) [lrange $in_halo 0 2]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

title "Pins"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# A pin lies over a macro when its span along its edge overlaps a macro
# that stands on that edge.
proc over_macro {side lo hi} {
  global core_x0 core_y0 core_x1 core_y1
  foreach macro $::macro_boxes {
    lassign $macro name mx0 my0 mx1 my1 halo
    lassign $halo hl hb hr ht
    switch $side {
      north { set near [expr {$core_y1 - $my1 <= $ht + 1.0}]; set a $mx0; set b $mx1 }
      south { set near [expr {$my0 - $core_y0 <= $hb + 1.0}]; set a $mx0; set b $mx1 }
      west  { set near [expr {$mx0 - $core_x0 <= $hl + 1.0}]; set a $my0; set b $my1 }
      east  { set near [expr {$core_x1 - $mx1 <= $hr + 1.0}]; set a $my0; set b $my1 }
    }
    if {$near && $hi > $a && $lo < $b} {
      return $name
    }
  }
  return ""
}

set side_count [dict create north 0 south 0 west 0 east 0]
set wrong_side {}
set over {}
set high_pins {}
set loose_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend loose_pins $name
    continue
  }
  set box [lindex $boxes 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_pins "$name ([$layer getName])"
    }
  }
  if {$y1 >= $die_y1} {
    set side north
    set span [list $x0 $x1]
  } elseif {$y0 <= $die_y0} {
    set side south
    set span [list $x0 $x1]
  } elseif {$x0 <= $die_x0} {
    set side west
    set span [list $y0 $y1]
  } elseif {$x1 >= $die_x1} {
    set side east
    set span [list $y0 $y1]
  } else {
    lappend loose_pins $name
    continue
  }
  dict incr side_count $side
  if {[string match tile_* $name]} {
    set wanted north
  } elseif {[string match tcon_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
  set macro [over_macro $side {*}$span]
  if {$macro ne ""} {
    lappend over "$name ($macro)"
  }
}
dict for {side count} $side_count {
  puts [format "  %-22s %5d pins" $side $count]
}
item pins_on_edges [expr {[llength $loose_pins] == 0}] \
  "[llength $loose_pins] pins unplaced or off the die edge [lrange $loose_pins 0 4]"
item pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 4]"
item pins_over_macros [expr {[llength $over] == 0}] \
  "[llength $over] pins [lrange $over 0 4]"
item pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

title "Routing layers"
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_POINT \
                             $::odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] ([$layer getName])"
      break
    }
  }
}
if {$routed_nets == 0} {
  puts "  not routed yet: no signal wires to check, pins and settings checked above"
} else {
  item route_layers [expr {[llength $high_nets] == 0}] \
    "$routed_nets routed signal nets, [llength $high_nets] above $top_layer [lrange $high_nets 0 4]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

title "Scan chains"

# Clock roots are traced back through buffers, inverters and clock gates
# to a clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set key [$net getName]
    if {[info exists ::root_cache($key)]} {
      return $::root_cache($key)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::root_cache($key) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set arc [single_arc $master]] ne ""} {
      set net [[$inst findITerm [lindex $arc 0]] getNet]
    } else {
      return "[$inst getName]"
    }
  }
  return "too deep"
}

# The loads of a net, seen through buffer-like cells.
proc net_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set arc [single_arc [$inst getMaster]]
      if {$arc ne ""} {
        lappend pending [[$inst findITerm [lindex $arc 1]] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc scan_next {net} {
  lassign [net_loads $net] loads ports
  set flops {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops [$iterm getInst]
    }
  }
  return [list $flops $ports]
}

proc flop_outputs {inst} {
  set nets {}
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The source of a pin through buffers and inverters: an instance, a port,
# or "constant" for a tie cell.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set arc [single_arc $master]
    if {$arc ne ""} {
      set net [[$inst findITerm [lindex $arc 0]] getNet]
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      return [list constant [$inst getName]]
    }
    return [list instance $inst]
  }
  return [list none ""]
}

# A first stage takes its D straight from a flop of the other clock, or
# (in a reset synchronizer) from a tie cell while its reset comes straight
# from a port, and feeds exactly one flop's D.
proc first_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  lassign [source_of [$inst findITerm D]] kind source
  set reason ""
  if {$kind eq "instance" && [is_flop [$source getMaster]]} {
    set root [clock_root [$source findITerm CLK]]
    if {$root ne $own} {
      set reason "takes [$source getName] of $root"
    }
  } elseif {$kind eq "constant" && [$inst findITerm RESET_B] ne "NULL"} {
    lassign [source_of [$inst findITerm RESET_B]] reset_kind reset_port
    if {$reset_kind eq "port"} {
      set reason "holds a constant and is reset by $reset_port"
    }
  }
  if {$reason eq ""} {
    return ""
  }
  set data_loads 0
  foreach net [flop_outputs $inst] {
    foreach iterm [lindex [net_loads $net] 0] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SCD"} {
        continue
      }
      if {$name ne "D" || ![is_flop [[$iterm getInst] getMaster]]} {
        return ""
      }
      incr data_loads
    }
  }
  return [expr {$data_loads == 1 ? $reason : ""}]
}

set all_flops {}
set plain_flops {}
set spare_flops {}
set used_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_flop $master] && [is_spare $inst] && ![is_used $inst]} {
    lappend spare_flops $inst
  } elseif {[is_flop $master]} {
    lappend all_flops $inst
    if {[is_spare $inst]} {
      lappend used_flops $inst
    }
    if {![is_scan_flop $master]} {
      lappend plain_flops [$inst getName]
    }
  }
}
puts [format "  %-22s %6d" "flip-flops" [llength $all_flops]]
if {$spare_prefix ne ""} {
  puts [format "  %-22s %6d" "spare flip-flops" [llength $spare_flops]]
}
if {$spares_used ne ""} {
  puts [format "  %-22s %6d" "used spare flip-flops" [llength $used_flops]]
}
item full_scan [expr {[llength $all_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

set chained [dict create]
set chain_lengths {}
set chain_problems {}
set traced 0
puts [format "  %-12s %-12s %7s  %-24s %s" "scan in" "scan out" flops clocks "last flop"]
for {set index 0} {$index < $chain_count} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL"} {
    lappend chain_problems "no port scan_in\[$index\]"
    continue
  }
  set chain {}
  set out_port ""
  set problem ""
  lassign [scan_next [$input getNet]] next ports
  while {1} {
    if {[llength $next] > 1} {
      set problem "forks into [llength $next] flops after [expr {[llength $chain] ? [[lindex $chain end] getName] : "the port"}]"
      break
    }
    if {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        set problem "meets [$flop getName] a second time"
        break
      }
      dict set chained [$flop getName] $index
      lappend chain $flop
      set next {}
      set ports {}
      foreach net [flop_outputs $flop] {
        lassign [scan_next $net] more more_ports
        lappend next {*}$more
        lappend ports {*}$more_ports
      }
      if {[llength $next] > 0 && [llength [lsearch -all -inline $ports scan_out*]] > 0} {
        set problem "[$flop getName] drives both a scan input and [join $ports ,]"
        break
      }
      continue
    }
    set out_port [lsearch -inline $ports scan_out*]
    break
  }
  if {[llength $chain] > 0} {
    incr traced
  }
  set roots {}
  foreach flop $chain {
    set root [clock_root [$flop findITerm CLK]]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "-"}]
  puts [format "  %-12s %-12s %7d  %-24s %s" "scan_in\[$index\]" \
    [expr {$out_port eq "" ? "-" : $out_port}] [llength $chain] [join $roots ,] $last]
  lappend chain_lengths [llength $chain]
  if {[llength $chain] == 0} {
    lappend chain_problems "scan_in\[$index\] reaches no flop"
    continue
  }
  if {$problem ne ""} {
    lappend chain_problems "chain $index $problem"
    continue
  }
  if {$out_port ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends at '$out_port', not scan_out\[$index\]"
  }
  if {[llength $roots] != 1 || [lindex $roots 0] ni $scan_clocks} {
    lappend chain_problems "chain $index is clocked by [join $roots { and }]"
  }
  set stage [first_stage [lindex $chain end]]
  if {$stage ne ""} {
    lappend chain_problems "chain $index ends on a synchronizer's first stage, $last $stage"
  }
}

if {$traced == 0} {
  if {$scan_stage eq "unstitched"} {
    puts "  not stitched yet, accepted because SCAN_STAGE is unstitched"
  } else {
    item chains 0 "not stitched yet: no scan_in reaches a flop (set SCAN_STAGE=unstitched before stitching)"
  }
} else {
  set loose [expr {[llength $all_flops] - [dict size $chained]}]
  item chain_count [expr {[llength $chain_lengths] == $chain_count && [lsearch $chain_lengths 0] < 0}] \
    "$traced chains traced, lengths [join $chain_lengths { }]"
  item chains_full [expr {$loose == 0}] "$loose flops on no chain"
  item chain_rules [expr {[llength $chain_problems] == 0}] \
    "[llength $chain_problems] problems"
  foreach problem $chain_problems {
    puts "    $problem"
  }
}
if {$spare_prefix ne ""} {
  set stitched_spares {}
  foreach inst $spare_flops {
    if {[dict exists $chained [$inst getName]]} {
      lappend stitched_spares [$inst getName]
    }
  }
  if {$spares_used eq ""} {
    item spare_flops [expr {[llength $stitched_spares] == 0}] \
      "[llength $stitched_spares] of [llength $spare_flops] spare flops on a chain [lrange $stitched_spares 0 2]"
  } else {
    item spare_flops [expr {[llength $stitched_spares] == 0}] \
      "[llength $stitched_spares] of [llength $spare_flops] free spare flops on a chain [lrange $stitched_spares 0 2]"

    set off_chain {}
    foreach inst $used_flops {
      if {![dict exists $chained [$inst getName]]} {
        lappend off_chain [$inst getName]
      }
    }
    set spare_total [expr {[llength $spare_flops] + [llength $used_flops]}]
    set unchained [expr {[llength $spare_flops] - [llength $stitched_spares] + [llength $off_chain]}]
    item used_spare_flops [expr {[llength $off_chain] == 0 && $unchained == $spare_total - [llength $used_flops]}] \
      "[expr {[llength $used_flops] - [llength $off_chain]}] of [llength $used_flops] used spare flops on a chain,\
       $unchained spare flops on no chain, wanted $spare_total less [llength $used_flops] [lrange $off_chain 0 2]"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
if {[llength $failures] > 0} {
  puts "floorplan_check: FAIL ([join $failures {, }])"
  exit 1
}
puts "floorplan_check: PASS"
exit 0
