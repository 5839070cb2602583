# ======================================================================
# route_gate.tcl  Timing gate between global and detailed routing
# ======================================================================

# Detailed routing is the longest step, so it starts only on global
# routes that leave setup and hold within LFVA_ROUTE_SLACK_LIMIT of met.
# Overflow stops the flow before this, in global_route itself.
set limit [expr {-abs($::env(LFVA_ROUTE_SLACK_LIMIT))}]
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]

report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(REPORTS_DIR)/5_1_grt_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(REPORTS_DIR)/5_1_grt_hold_ends.rpt

utl::info FLW 960 [format "Global routes: setup %.3f ns, hold %.3f ns, limit %.3f ns." $setup $hold $limit]
if {$setup < $limit || $hold < $limit} {
    utl::error FLW 961 "Timing on the global routes is beyond the limit, detailed routing is not started."
}
