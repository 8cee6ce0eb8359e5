set here [file dirname [file dirname [info script]]]
source $here/macro_clocks.tcl
source $here/scan_reorder.tcl
source $here/stage_report.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 4_cts_before_repair

repair_timing_helper
source $here/fast/bank.tcl
bank::join
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts
