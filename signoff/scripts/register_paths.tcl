# ======================================================================
# register_paths.tcl  Worst paths of the register clock domain
# ======================================================================

set check register_paths
source [file join [file dirname [info script]] layout_session.tcl]

set role [run_corners {slow fast} [info script]]

title "Register clock domain, $role corner"
read_layout
set corner [read_corner $role]
read_constraints
set parasitics [read_parasitics $corner $role 0]

set register [get_clocks s_axi_aclk]
set core     [get_clocks clk]
set period   [format %.2f [get_property $register period]]
set delay    [expr {$role eq "slow" ? "max" : "min"}]

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

# Each group's worst path, with its slack in the summary. The register
# flops are those that s_axi_aclk clocks; ports count from the mean
# register arrival, as in the SDC.
set groups [list \
  "register to register"  [list -from $register -to $register] \
  "inputs to registers"   [list -from $axi_inputs -to $register] \
  "registers to outputs"  [list -from $register -to $axi_outputs] \
  "register to core"      [list -from $register -to $core] \
  "core to register"      [list -from $core -to $register]]

set summary {}
foreach {name arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    lappend summary [format "  %-22s %s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail_now "$name: slack '$slack' could not be read"
  }
  lappend summary [format "  %-22s %8.3f  %s -> %s" $name $slack \
                     [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
  title "$name, worst $delay path"
  report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -digits 3
}

title "Summary at $corner, s_axi_aclk at $period ns ($parasitics parasitics), slack in ns"
puts [join $summary "\n"]
