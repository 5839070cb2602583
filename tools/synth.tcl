# ======================================================================
# synth.tcl  gatesyn synthesis of the flat block
# ======================================================================

# Inputs come from the make include (tools.mk) as environment variables.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set design   [setting DESIGN_NAME]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting NUM_CORES]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The macros' Liberty comes last, since the first file sets the units.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SLOW_LIB_FILES]

# The process LEF replaces the wire-load model of the Liberty, which more
# than doubles the wire load of a block this size.
read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF] {*}[setting ADDITIONAL_LEFS]

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers pair by name with the RTL, so the lane clones and the equal
# pipeline registers of the three lanes stay apart, and no register may
# hold its complement. All of this must hold before link and outline.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set parameters {}
foreach {name value} [expr {[info exists ::env(VERILOG_TOP_PARAMS)] ? $::env(VERILOG_TOP_PARAMS) : ""}] {
    lappend parameters -parameter $name=$value
}
read_rtl -top $design {*}$parameters {*}[setting VERILOG_FILES]
link_design $design

read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -stages [setting SYNTH_STAGES]

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 -format end > $reports/synth_endpoints.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $netlist
