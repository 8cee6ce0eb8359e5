# the constraint check on the routed status database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(CHECK_SCRIPTS_DIR)/check_constraints.tcl
