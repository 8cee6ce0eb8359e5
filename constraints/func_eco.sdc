# port budgets of the ECO (ps)
set west_budget 466
set east_budget 512
set test_mode_budget $west_budget

source [file join [file dirname [info script]] func.sdc]

# A later read of func.sdc in the same session must get the base budgets.
unset west_budget east_budget test_mode_budget
