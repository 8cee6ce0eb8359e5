# the constraint check on the speed grade's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(CHECK_SCRIPTS_DIR)/check_constraints.tcl
