# ======================================================================
# handoff_readback.tcl  Hand-off views read back against the layout
# ======================================================================

set step    $::env(READBACK_STEP)
set design  $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set folder  $::env(READBACK_DIR)
if {$step ni {abstract view block table}} {
    utl::error FLW 985 "Unknown read-back step $step."
}

# Interfaces by port, as the port budgets group them, with their clock.
# A port takes the first that matches, and chain 0 of the scan ports
# runs in the register domain.
set interfaces {
    tile          north clk        {tile_*}
    tcon          south clk        {tcon_*}
    reset         west  -          {rst_n s_axi_aresetn}
    axi           west  s_axi_aclk {s_axi_*}
    scan_register west  s_axi_aclk {scan_in?0? scan_out?0?}
    scan_core     west  clk        {scan_in* scan_out*}
}
set unjudged {clk s_axi_aclk scan_en scan_mode}

proc interface_of {port} {
    if {$port in $::unjudged} {
        return ""
    }
    foreach {name edge clock patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return other
}

# Worst port slack of each interface, direction and check
proc write_port_slacks {file} {
    set worst {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set interface [interface_of $name]
        if {$interface eq ""} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set direction [expr {$direction eq "input" ? "in" : "out"}]
        foreach {check property} {setup slack_max hold slack_min} {
            set key [list $interface $direction $check]
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                if {![dict exists $worst $key]} {
                    dict set worst $key none
                }
                continue
            }
            set known [expr {[dict exists $worst $key] ? [dict get $worst $key] : "none"}]
            if {$known eq "none" || $slack < $known} {
                dict set worst $key $slack
            }
        }
    }
    set out [open $file w]
    dict for {key slack} $worst {
        if {$slack ne "none"} {
            set slack [format %.3f $slack]
        }
        puts $out [concat $key $slack]
    }
    close $out
}

# ----------------------------------------------------------------------
# Abstract against the final layout
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_lef $handoff/$design.lef
    read_def $::env(FINAL_DEF)

    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        utl::error FLW 980 "$design.lef holds no macro $design."
    }
    set dbu  [$block getDbUnitsPerMicron]
    set die  [$block getDieArea]
    set left [$die xMin]
    set low  [$die yMin]

    proc um {value} {
        format %.3f [expr {double($value) / $::dbu}]
    }
    proc box_text {layer x0 y0 x1 y1} {
        format "%s %s %s %s %s" $layer [um $x0] [um $y0] [um $x1] [um $y1]
    }

    # Shapes of each pin, in microns from the lower left corner
    set abstract {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_text [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set layout {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [box_text [[$box getTechLayer] getName] \
                                    [expr {[$box xMin] - $left}] [expr {[$box yMin] - $low}] \
                                    [expr {[$box xMax] - $left}] [expr {[$box yMax] - $low}]]
            }
        }
        dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
    }

    set rows {}
    set differences {}
    proc compare {item abstract_value layout_value} {
        set result [expr {$abstract_value eq $layout_value ? "same" : "DIFFERS"}]
        lappend ::rows [list $item $abstract_value $layout_value $result]
        if {$result ne "same"} {
            lappend ::differences "[string trim $item]: abstract $abstract_value, layout $layout_value"
        }
    }

    # Outline
    set origin [$master getOrigin]
    compare outline "[um [$master getWidth]] x [um [$master getHeight]]" "[um [$die dx]] x [um [$die dy]]"
    compare origin "[um [lindex $origin 0]] [um [lindex $origin 1]]" "[um 0] [um 0]"
    compare class [$master getType] BLOCK

    # Signal pins
    set signals {}
    foreach {name view} [concat $abstract $layout] {
        if {[lindex $view 1] ni {POWER GROUND}} {
            dict set signals $name 1
        }
    }
    set counts {}
    foreach side {abstract layout} {
        set pins [dict filter [set $side] script {name view} {expr {[lindex $view 1] ni {POWER GROUND}}}]
        dict set counts $side pins [dict size $pins]
        foreach {direction type} {INPUT in OUTPUT out INOUT inout} {
            dict set counts $side $type [llength [lsearch -all -index 0 [dict values $pins] $direction]]
        }
        set layers {}
        dict for {name view} $pins {
            foreach shape [lindex $view 2] {
                dict incr layers [lindex $shape 0]
            }
        }
        dict set counts $side layers [lsort -stride 2 -index 0 $layers]
    }
    compare "signal pins" [dict get $counts abstract pins] [dict get $counts layout pins]
    compare "  inputs"    [dict get $counts abstract in]   [dict get $counts layout in]
    compare "  outputs"   [dict get $counts abstract out]  [dict get $counts layout out]
    compare "  shapes by layer" [dict get $counts abstract layers] [dict get $counts layout layers]

    set named 0
    set directed 0
    set placed 0
    foreach name [lsort -dictionary [dict keys $signals]] {
        if {![dict exists $abstract $name] || ![dict exists $layout $name]} {
            lappend differences "pin $name: only in the [expr {[dict exists $abstract $name] ? "abstract" : "layout"}]"
            continue
        }
        incr named
        lassign [dict get $abstract $name] abstract_direction abstract_type abstract_shapes
        lassign [dict get $layout $name] layout_direction layout_type layout_shapes
        if {$abstract_direction eq $layout_direction && $abstract_type eq $layout_type} {
            incr directed
        } else {
            lappend differences "pin $name: abstract $abstract_direction $abstract_type, layout $layout_direction $layout_type"
        }
        if {$abstract_shapes eq $layout_shapes} {
            incr placed
        } else {
            lappend differences "pin $name: abstract [join $abstract_shapes {, }]; layout [join $layout_shapes {, }]"
        }
    }
    set total [dict size $signals]
    lappend rows [list "  names"      "$named of $total" "" [expr {$named == $total ? "same" : "DIFFERS"}]]
    lappend rows [list "  directions" "$directed of $total" "" [expr {$directed == $total ? "same" : "DIFFERS"}]]
    lappend rows [list "  layer, box" "$placed of $total" "" [expr {$placed == $total ? "same" : "DIFFERS"}]]

    # Supply pins: layer, shapes, strap width and pitch. Width is taken
    # across the layer's preferred direction, so the short pieces at the
    # die edge count as straps of their own width.
    set tech [[ord::get_db] getTech]
    proc supply_figures {shapes} {
        set layers {}
        set widths {}
        set starts {}
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            dict set layers $layer 1
            if {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"} {
                dict set widths [format %.3f [expr {$x1 - $x0}]] 1
                dict set starts $x0 1
            } else {
                dict set widths [format %.3f [expr {$y1 - $y0}]] 1
                dict set starts $y0 1
            }
        }
        set gaps {}
        set previous ""
        foreach start [lsort -real [dict keys $starts]] {
            if {$previous ne ""} {
                dict incr gaps [format %.3f [expr {$start - $previous}]]
            }
            set previous $start
        }
        set pitch -
        set most 0
        dict for {gap count} $gaps {
            if {$count > $most} {
                set pitch $gap
                set most $count
            }
        }
        list [join [dict keys $layers] ,] [llength $shapes] [join [lsort -real [dict keys $widths]] ,] $pitch
    }
    foreach supply {VDD VSS} {
        foreach side {abstract layout} {
            set figures($side) {- - - - -}
            set supply_shapes($side) {}
            if {[dict exists [set $side] $supply]} {
                lassign [dict get [set $side] $supply] direction type shapes
                set figures($side) [concat $type [supply_figures $shapes]]
                set supply_shapes($side) $shapes
            }
        }
        foreach item {use layer shapes width pitch} index {0 1 2 3 4} {
            compare "$supply $item" [lindex $figures(abstract) $index] [lindex $figures(layout) $index]
        }
        set only_abstract [lmap shape $supply_shapes(abstract) {
            expr {$shape in $supply_shapes(layout) ? [continue] : $shape}
        }]
        set only_layout [lmap shape $supply_shapes(layout) {
            expr {$shape in $supply_shapes(abstract) ? [continue] : $shape}
        }]
        set shared [expr {[llength $supply_shapes(abstract)] - [llength $only_abstract]}]
        set total  [expr {$shared + [llength $only_abstract] + [llength $only_layout]}]
        set result [expr {$shared == $total ? "same" : "DIFFERS"}]
        lappend rows [list "$supply positions" "$shared of $total" "" $result]
        foreach shape $only_abstract {
            lappend differences "$supply shape only in the abstract: $shape"
        }
        foreach shape $only_layout {
            lappend differences "$supply shape only in the layout: $shape"
        }
    }

    set report [open $folder/abstract.rpt w]
    puts $report "$design.lef against [file tail $::env(FINAL_DEF)], microns from the lower left corner"
    puts $report ""
    puts $report [format "%-20s %-34s %-34s %s" item abstract layout result]
    puts $report [string repeat - 96]
    foreach row $rows {
        puts $report [format "%-20s %-34s %-34s %s" {*}$row]
    }
    puts $report ""
    if {[llength $differences]} {
        puts $report "[llength $differences] differences:"
        foreach line $differences {
            puts $report "  $line"
        }
    } else {
        puts $report "no differences"
    }
    close $report
    if {[llength $differences]} {
        utl::error FLW 981 "$design.lef differs from the layout in [llength $differences] places."
    }
}

# ----------------------------------------------------------------------
# Timing view in a wrapper top
# ----------------------------------------------------------------------

if {$step eq "view"} {
    set corner $::env(HANDOFF_CORNER)
    set model  $handoff/${design}_$corner.lib

    # Ports of the block from the hand-off netlist
    set netlist [open $handoff/$design.v]
    set text [read $netlist]
    close $netlist
    set declarations {}
    set bits {}
    foreach {line direction high low name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        lappend declarations [list $direction $high $low $name]
        if {$high eq ""} {
            dict set bits $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set bits "$name\[$bit\]" $direction
            }
        }
    }
    if {![llength $declarations]} {
        utl::error FLW 982 "No port declarations in $design.v."
    }

    # Arcs of the model by pin
    set library [open $model]
    set pin ""
    set arcs {}
    while {[gets $library line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set arcs $pin {}
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend arcs $pin $type
        }
    }
    close $library

    set summary {}
    set bare {}
    dict for {name direction} $bits {
        set interface [interface_of $name]
        if {$interface eq ""} {
            continue
        }
        set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        dict incr summary "$interface $direction ports"
        set found 0
        if {$direction eq "input"} {
            foreach {kind pattern} {setup setup_* hold hold_*} {
                if {[lsearch -glob $types $pattern] >= 0} {
                    dict incr summary "$interface $direction $kind"
                    set found 1
                }
            }
        } elseif {[lsearch -regexp $types {^(rising|falling)_edge$}] >= 0} {
            dict incr summary "$interface $direction delay"
            set found 1
        }
        if {!$found} {
            dict lappend bare $interface $name
        }
    }
    set out [open $folder/arcs_$corner.rpt w]
    puts $out "Arcs of ${design}_$corner.lib by interface"
    puts $out ""
    puts $out [format "%-14s %-9s %6s %6s %6s %6s  %s" interface direction ports setup hold delay "no arc"]
    foreach {interface edge clock patterns} [concat $interfaces other - - -] {
        foreach direction {input output} {
            set key "$interface $direction"
            if {![dict exists $summary "$key ports"]} {
                continue
            }
            set counts {}
            foreach kind {ports setup hold delay} {
                lappend counts [expr {[dict exists $summary "$key $kind"] ? [dict get $summary "$key $kind"] : 0}]
            }
            set missing [lmap name [expr {[dict exists $bare $interface] ? [dict get $bare $interface] : {}}] {
                expr {[dict get $bits $name] eq $direction ? $name : [continue]}
            }]
            puts $out [format "%-14s %-9s %6d %6d %6d %6d  %s" $interface $direction {*}$counts [join $missing " "]]
        }
    }
    close $out

    # Wrapper with every port of the block on a top port
    set wrapper ${design}_wrap
    set verilog [open $folder/$wrapper.v w]
    puts $verilog "module $wrapper ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction high low name
        puts $verilog [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
    }
    puts $verilog "  $design u_$design ([join [lmap declaration $declarations {
        set name [lindex $declaration 3]
        format ".%s(%s)" $name $name
    }] {, }]);"
    puts $verilog "endmodule"
    close $verilog

    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $model
    read_verilog $folder/$wrapper.v
    link_design $wrapper

    # The clocks are propagated, as at the top. The wrapper has no tree,
    # so they reach the block's pins with only the ports' drivers.
    read_sdc $::env(LFVA_SDC)
    set_propagated_clock [all_clocks]
    write_port_slacks $folder/view_$corner.txt
}

# ----------------------------------------------------------------------
# Block timing on the final layout
# ----------------------------------------------------------------------

if {$step eq "block"} {
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(FINAL_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(LFVA_SDC)
    set_propagated_clock [all_clocks]
    read_spef $handoff/${design}_$corner.spef

    write_port_slacks $folder/block_$corner.txt
    set out [open $folder/block_$corner.txt a]
    foreach clock {clk s_axi_aclk} {
        puts $out [format "latency %s mean %.3f" $clock [mean_clock_arrival $clock]]
    }
    close $out
}

# ----------------------------------------------------------------------
# Side by side
# ----------------------------------------------------------------------

# Figures of the view and block steps
if {$step eq "table"} {
    proc figures {file} {
        if {![file readable $file]} {
            utl::error FLW 983 "No figures in $file."
        }
        set channel [open $file]
        set found {}
        foreach line [split [string trim [read $channel]] \n] {
            dict set found [lrange $line 0 2] [lindex $line 3]
        }
        close $channel
        return $found
    }

    # The budgets count from the block's mean tree latency, which the
    # view's arcs hold inside. In the wrapper that latency adds to input
    # setup and output hold slack, and is taken from the other two.
    set signs {{in setup} 1 {in hold} -1 {out setup} -1 {out hold} 1}
    set columns "%-6s %-13s %-5s %-3s %-5s %7s %7s %10s %8s %7s"
    set missing {}
    set report [open $folder/timing.rpt w]
    puts $report "Port slack of ${design}_CORNER.lib in a wrapper top and of the block on its SPEF, ns"
    puts $report ""
    puts $report [format $columns corner interface edge dir check view block difference latency rest]
    puts $report [string repeat - 86]
    foreach corner $::env(CORNERS) {
        set view  [figures $folder/view_$corner.txt]
        set block [figures $folder/block_$corner.txt]
        foreach {interface edge clock patterns} [concat $interfaces other - - -] {
            foreach direction {in out} {
                foreach check {setup hold} {
                    set key [list $interface $direction $check]
                    set view_slack  -
                    set block_slack -
                    if {[dict exists $view $key]} {
                        set view_slack [dict get $view $key]
                    }
                    if {[dict exists $block $key]} {
                        set block_slack [dict get $block $key]
                    }
                    if {$view_slack in {- none} && $block_slack in {- none}} {
                        continue
                    }
                    set difference -
                    set latency    -
                    set rest       -
                    if {[string is double -strict $view_slack] && [string is double -strict $block_slack]} {
                        set difference [format %+.3f [expr {$view_slack - $block_slack}]]
                        if {[dict exists $block [list latency $clock mean]]} {
                            set shift [expr {[dict get $signs "$direction $check"] * [dict get $block [list latency $clock mean]]}]
                            set latency [format %+.3f $shift]
                            set rest [format %+.3f [expr {$difference - $shift}]]
                        }
                    } else {
                        lappend missing "$corner $key"
                    }
                    puts $report [format $columns $corner $interface $edge $direction $check \
                                      $view_slack $block_slack $difference $latency $rest]
                }
            }
        }
    }
    puts $report ""
    if {[llength $missing]} {
        puts $report "no figure on one side: [join $missing {; }]"
    } else {
        puts $report "difference: view less block; latency: the clock's mean tree latency in the block; rest: difference less latency"
    }
    close $report
    if {[llength $missing]} {
        utl::error FLW 984 "[llength $missing] figures could not be read."
    }
}
