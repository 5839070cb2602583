# ======================================================================
# clone_record.tcl  Fanout of cloned registers before and after
# ======================================================================

set check clone_record
source [file join [file dirname [info script]] layout_session.tcl]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set netlist [env_or NETLIST ""]
set clones  [env_or CLONES rtl/clones.txt]
set top     [env_or TOP lfva]

title "Clone record"
if {$netlist eq ""} {
  fail_now "no netlist given (set NETLIST)"
}
if {![file exists $netlist]} {
  fail_now "no netlist at $netlist"
}
if {![file exists $clones]} {
  fail_now "no clone list at $clones"
}

set patterns {}
set handle [open $clones]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 1} {
    close $handle
    fail_now "$clones:$number holds more than one pattern: $line"
  }
  lappend patterns $line
}
close $handle
if {[llength $patterns] == 0} {
  fail_now "$clones lists no clone"
}
puts "  clone list   $clones ([llength $patterns] patterns)"

suppress_message ORD 2011
foreach lef [lef_files] {
  puts "  LEF          $lef"
  read_lef $lef
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  fail_now "could not read $netlist: $message"
}
puts "  netlist      $netlist"
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# A flop's name loses escapes, an ECO's prefix (REGISTER_PREFIX) and the
# synthesis suffix ($_DFF_..., _reg), which leaves the RTL register and its
# bit, as in u_lane0.frac_copy1[3].
proc register_of {name} {
  set name [string map {\\ ""} $name]
  set prefix [env_or REGISTER_PREFIX ""]
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    set name [string range $name [string length $prefix] end]
  }
  regsub {\$_[A-Za-z0-9_]+$} $name "" name
  set bit ""
  regexp {^(.*?)(?:_reg)?(\[[0-9]+\])?$} $name -> name bit
  return [list $name $bit]
}

# Patterns use * alone as a wildcard, and . and / both separate levels.
proc pattern_regexp {pattern} {
  set text ""
  foreach char [split [string map {/ .} $pattern] ""] {
    if {$char eq "*"} {
      append text ".*"
    } else {
      append text [regsub -all {[][\\.^$+?(){}|]} $char {\\&}]
    }
  }
  return "^$text\$"
}

# Loads are counted through buffers and inverters, and scan inputs and
# scan_out ports are left out, because the chain is not the function.
proc functional_loads {net} {
  set count 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        incr count
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs [$other getNet]
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && ![is_flop [$inst getMaster]]} {
        lappend pending [lindex $outputs 0]
      } else {
        incr count
      }
    }
  }
  return $count
}

proc direct_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      incr count
    }
  }
  return $count
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
puts "  flops        [llength $flops]"

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

title "Clone fanout, loads through buffers (scan left out)"
puts [format "  %-44s %5s %11s %9s %10s" register bits "fanout/bit" loads "loads/bit"]
set failed 0
foreach pattern $patterns {
  set expression [pattern_regexp $pattern]
  set groups [dict create]
  foreach inst $flops {
    lassign [register_of [$inst getName]] register bit
    set plain [string map {/ .} $register]
    if {![regexp $expression $plain] && ![regexp $expression "$plain$bit"]} {
      continue
    }
    set lane ""
    regexp {u_lane([0-9]+)} $plain -> lane
    set net NULL
    foreach output {Q Q_N} {
      set iterm [$inst findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    set loads [expr {$net eq "NULL" ? 0 : [functional_loads $net]}]
    set fanout [expr {$net eq "NULL" ? 0 : [direct_fanout $net]}]
    dict lappend groups $lane [list $register $bit $fanout $loads]
  }

  puts ""
  puts "  $pattern"
  if {[dict size $groups] == 0} {
    puts "    matches no register in the netlist"
    set failed 1
    continue
  }
  dict for {lane entries} $groups {
    set registers [dict create]
    foreach entry $entries {
      lassign $entry register bit fanout loads
      dict lappend registers $register [list $bit $fanout $loads]
    }
    set label [expr {$lane eq "" ? "one register" : "one register, lane $lane"}]

    # Copies kept as separate registers are compared bit by bit. Copies
    # packed into one vector, one bit each, are compared flop by flop.
    if {[dict size $registers] >= 2} {
      set before [dict create]
      foreach register [lsort -dictionary [dict keys $registers]] {
        set bits 0
        set fanout_max 0
        set total 0
        set load_max 0
        foreach entry [dict get $registers $register] {
          lassign $entry bit fanout loads
          incr bits
          incr total $loads
          dict incr before $bit $loads
          set fanout_max [expr {max($fanout_max, $fanout)}]
          set load_max [expr {max($load_max, $loads)}]
        }
        puts [format "  %-44s %5d %11d %9d %10d" "  after  $register" $bits $fanout_max $total $load_max]
        if {$total == 0} {
          puts "      $register drives nothing but the scan chain"
          set failed 1
        }
      }
      set total 0
      set load_max 0
      dict for {bit loads} $before {
        incr total $loads
        set load_max [expr {max($load_max, $loads)}]
      }
      puts [format "  %-44s %5d %11s %9d %10d" "  before ($label)" [dict size $before] - $total $load_max]
      continue
    }

    set register [lindex [dict keys $registers] 0]
    set copies [lsort -dictionary -index 0 [dict get $registers $register]]
    if {[llength $copies] < 2} {
      puts [format "  %-44s %5d" "  after  $register" 1]
      puts "      only one copy is left, so synthesis may have merged the clones"
      set failed 1
      continue
    }
    set total 0
    set load_max 0
    foreach entry $copies {
      lassign $entry bit fanout loads
      incr total $loads
      set load_max [expr {max($load_max, $loads)}]
      puts [format "  %-44s %5d %11d %9d %10d" "  after  $register$bit" 1 $fanout $loads $loads]
      if {$loads == 0} {
        puts "      $register$bit drives nothing but the scan chain"
        set failed 1
      }
    }
    puts [format "  %-44s %5s %11s %9d %10s" "  before ($label)" - - $total -]
  }
}

puts ""
if {$failed} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
exit 0
