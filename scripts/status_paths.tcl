source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(STATUS_PATHS_CORNER)
set block [ord::get_db_block]

# The written constraints name the slow library for the driving cells,
# which the fast corner's session lacks.
set in [open $::env(RESULTS_DIR)/6_1_fill.sdc]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set sdc $::env(OBJECTS_DIR)/status_paths_$corner.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/status_paths_$corner.spef
write_spef $spef
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]

# cells taken into use, by role
set roles [dict create]
set list [open $::env(STATUS_SPARES)]
foreach line [split [read $list] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    dict set roles [lindex $line 1] [lindex $line 0]
  }
}
close $list
set catch [dict get $roles catch]
set hold [dict get $roles hold]
set pause [dict get $roles pause]

# Every new path, and the line reset's worst register, each as the worst
# path of its kind at this corner. A path that is not found fails the run.
set checks [list \
  "catch set (recovery)" [list -path_delay max -to $catch/SETN] \
  "catch output to the synchronizer (setup)" [list -path_delay max -from $catch/CLK] \
  "catch output to the synchronizer (hold)" [list -path_delay min -from $catch/CLK] \
  "catch next state (setup)" [list -path_delay max -to $catch/D] \
  "catch next state (hold)" [list -path_delay min -to $catch/D] \
  "acknowledge hold gate (setup)" [list -path_delay max -through $hold/Y] \
  "acknowledge hold gate (hold)" [list -path_delay min -through $hold/Y] \
  "request pause gate (setup)" [list -path_delay max -through $pause/Y] \
  "request pause gate (hold)" [list -path_delay min -through $pause/Y] \
  "line reset to the line registers (setup)" [list -path_delay max -through [get_pins u_line_reset.u_bypass/Y] \
    -to [all_registers -clock line_clk -data_pins]] \
  "line reset to the line registers (hold)" [list -path_delay min -through [get_pins u_line_reset.u_bypass/Y] \
    -to [all_registers -clock line_clk -data_pins]] \
]
set report [open $::env(REPORTS_DIR)/status_paths_$corner.rpt w]
set missing 0
foreach {label arguments} $checks {
  with_output_to_variable text {report_checks {*}$arguments -scenes $corner -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1}
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
    puts "fail $corner: no path for $label"
    incr missing
    continue
  }
  puts [format "figure %s %-42s %8.1f ps %s" $corner $label $slack $verdict]
  puts $report "# $label"
  puts $report $text
}

# the catch's clock pin: arrival against the synchronizer's, and its slew
set clock_pins [list $catch/CLK]
foreach pin [get_pins u_ring_node.u_line_reset_sync.*/CLK] {
  lappend clock_pins [get_full_name $pin]
}
foreach pin $clock_pins {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  puts $report "# arrival $pin"
  puts $report $text
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts [format "figure %s clock arrival %-32s %8.1f ps" $corner $pin $late]
  } else {
    puts "fail $corner: no clock arrival at $pin"
    incr missing
  }
}
close $report
if {$missing > 0} {
  utl::error FLW 975 "status paths: $missing paths or arrivals not found at the $corner corner"
}
