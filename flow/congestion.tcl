source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 >> $report
