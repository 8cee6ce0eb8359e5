source [file dirname [info script]]/stage_report.tcl

# The flow reads the extracted parasitics once for all corners; each corner
# reads them again on its own, as sign-off does.
foreach corner [stage::corners] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
