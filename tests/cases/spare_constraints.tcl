# the constraint check on the placed database with a spare input on scan_en
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CASES_DIR)/spare_on_logic.tcl
source $::env(CHECK_SCRIPTS_DIR)/check_constraints.tcl
