# ======================================================================
# layout_session.tcl  Shared loading for the OpenROAD checks
# ======================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail_now {message} {
  puts "$::check: $message"
  puts "$::check: FAIL"
  exit 1
}

proc title {text} {
  puts ""
  puts [string repeat - 72]
  puts $text
  puts [string repeat - 72]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

# Settings are read through make, so that ?=, += and includes behave as in
# the flow. With the platform included, unset values take its defaults.
proc flow_setting {name {with_platform 1}} {
  set config [env_or FLOW_CONFIG flow/config.mk]
  if {![file exists $config]} {
    fail_now "no flow settings at $config"
  }
  set text "include $config\n"
  if {$with_platform} {
    append text "PLATFORM_DIR ?= \$(FLOW_HOME)/platforms/\$(PLATFORM)\n"
    append text "-include \$(PLATFORM_DIR)/config.mk\n"
  }
  append text "print-%:\n\t@echo '\$(\$*)'\n"
  if {[catch {exec make -s --no-print-directory -f - print-$name << $text} value]} {
    fail_now "could not read $name from $config: $value"
  }
  return [string trim $value]
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

proc lef_files {} {
  set files [env_or LEFS ""]
  if {$files eq ""} {
    set files [concat [flow_setting TECH_LEF] [flow_setting SC_LEF] [flow_setting ADDITIONAL_LEFS]]
  }
  if {[llength $files] == 0} {
    fail_now "no LEF files in the flow settings nor in LEFS"
  }
  foreach lef $files {
    if {![file exists $lef]} {
      fail_now "no LEF at $lef"
    }
  }
  return $files
}

# The database is tried first. A database written by another build of the
# tools can't be read here, and the DEF then stands in.
proc read_layout {} {
  set odb [env_or ODB ""]
  set def [env_or DEF ""]
  if {$odb ne "" && [file exists $odb]} {
    if {![catch {read_db $odb} message]} {
      puts "  layout       $odb"
      return $odb
    }
    puts "  layout       could not read $odb ($message)"
  } elseif {$odb ne ""} {
    puts "  layout       no database at $odb"
  }
  if {$def eq ""} {
    fail_now "no readable database and no DEF given (set ODB or DEF)"
  }
  if {![file exists $def]} {
    fail_now "no DEF at $def"
  }
  foreach lef [lef_files] {
    puts "  LEF          $lef"
    read_lef $lef
  }
  if {[catch {read_def $def} message]} {
    fail_now "could not read $def: $message"
  }
  puts "  layout       $def"
  return $def
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The corner's name is taken from the standard-cell Liberty file, as in
# sg13g2_stdcell_slow_1p08V_125C.lib.
proc read_corner {role} {
  switch $role {
    slow    { set variable SLOW_LIB_FILES }
    fast    { set variable FAST_LIB_FILES }
    typical { set variable TYP_LIB_FILES }
    default { fail_now "unknown corner $role" }
  }
  set files [flow_setting $variable]
  if {[llength $files] == 0} {
    fail_now "$variable is empty in the flow settings"
  }
  set corner ""
  foreach lib $files {
    if {![file exists $lib]} {
      fail_now "no Liberty file at $lib"
    }
    puts "  Liberty      $lib"
    read_liberty $lib
    if {$corner eq "" && [regexp {_((slow|typ|fast)_[^/]+)\.lib$} $lib -> name]} {
      set corner $name
    }
  }
  if {$corner eq ""} {
    fail_now "no corner name in the files of $variable"
  }

  # A macro without a view in the flow's list takes the kit's own file of
  # that corner, which is said in the log.
  set prefix [lindex [split $corner _] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [get_lib_cells -quiet */$master] ne ""} {
      continue
    }
    set found [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lib/${master}_${prefix}_*.lib]
    if {[llength $found] == 0} {
      fail_now "no $prefix Liberty view of the macro $master"
    }
    puts "  Liberty      [lindex $found 0] (kit view of $master)"
    read_liberty [lindex $found 0]
  }
  return $corner
}

proc read_constraints {} {
  set sdc [env_or SDC ""]
  if {$sdc eq ""} {
    fail_now "no SDC given (set SDC)"
  }
  if {![file exists $sdc]} {
    fail_now "no SDC at $sdc"
  }
  set ::clock_tree_built 1
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  if {[catch {read_sdc $sdc} message]} {
    fail_now "could not read $sdc: $message"
  }
  if {[llength [all_clocks]] == 0} {
    fail_now "$sdc defines no clock"
  }
  set_propagated_clock [all_clocks]
  puts "  SDC          $sdc"
}

# Parasitics come from the sign-off run's SPEF of the corner where there is
# one. Otherwise the routed layout is extracted with the flow's rules, or a
# placed layout is estimated when the caller allows it.
proc read_parasitics {corner role allow_placed} {
  set folder [env_or SPEF_DIR ""]
  foreach name [list $corner $role] {
    set spef [file join $folder $name.spef]
    if {$folder ne "" && [file exists $spef]} {
      if {[catch {read_spef $spef} message]} {
        fail_now "could not read $spef: $message"
      }
      puts "  parasitics   $spef"
      return spef
    }
  }
  if {$folder ne ""} {
    puts "  parasitics   no $corner.spef in $folder"
  }
  if {[is_routed]} {
    set rules [flow_setting RCX_RULES]
    if {$rules eq "" || ![file exists $rules]} {
      fail_now "no extraction rules (RCX_RULES = '$rules')"
    }
    set out [env_or CHECK_DIR build/checks]
    file mkdir $out
    set spef [file join $out $::check.$corner.spef]
    if {[catch {
      extract_parasitics -ext_model_file $rules
      write_spef $spef
      read_spef $spef
    } message]} {
      fail_now "extraction failed: $message"
    }
    puts "  parasitics   extracted with $rules"
    return extracted
  }
  if {!$allow_placed} {
    fail_now "the layout is not routed and no SPEF was found"
  }
  set rc [flow_setting SET_RC_TCL]
  if {$rc eq ""} {
    set rc [file join [flow_setting PLATFORM_DIR] setRC.tcl]
  }
  if {![file exists $rc]} {
    fail_now "no wire RC settings at $rc"
  }
  source $rc
  estimate_parasitics -placement
  puts "  parasitics   estimated from placement with $rc"
  return placed
}

# Each corner runs in a session of its own. Without CORNER set, the script
# starts itself once for every corner and fails when any of them fails.
proc run_corners {roles script} {
  if {[info exists ::env(CORNER)]} {
    return $::env(CORNER)
  }
  set executable [env_or OPENROAD_EXE openroad]
  set failed {}
  foreach role $roles {
    set ::env(CORNER) $role
    if {[catch {exec $executable -exit -no_init -no_splash $script >@ stdout 2>@ stderr}]} {
      lappend failed $role
    }
  }
  unset ::env(CORNER)
  puts ""
  if {[llength $failed] > 0} {
    puts "$::check: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "$::check: PASS at [join $roles {, }]"
  exit 0
}

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

proc master_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return $names
}

proc is_flop {master} {
  set pins [master_pins $master]
  return [expr {[$master isCore] && "CLK" in $pins && "GCLK" ni $pins
                && ("Q" in $pins || "Q_N" in $pins)}]
}

proc instance_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

# The flops and macro pins that a net reaches through combinational cells.
proc fanout_flops {net} {
  set flops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master] || [$master isBlock]} {
        dict set flops [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $flops]
}

# The registers around a macro: those that launch into its address, data
# and enable pins and those that capture from A_DOUT.
proc macro_neighbours {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match A_DOUT* $pin_name]} {
      lappend flops {*}[fanout_flops [$iterm getNet]]
    } elseif {[regexp {^A_(ADDR|DIN|MEN|WEN|REN|BM)} $pin_name]} {
      lappend flops {*}[fanin_flops $iterm]
    }
  }
  return $flops
}

# The flops and macros that drive a pin through combinational cells.
proc fanin_flops {iterm} {
  set flops {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $master] || [$master isBlock]} {
      dict set flops [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return [dict values $flops]
}
