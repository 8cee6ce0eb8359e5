source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_CONSTRAINTS_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
source [file dirname [info script]]/stage_report.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In scan shift the reset pins are timed as data into their synchronizers,
# and their removal checks, which the functional constraints leave out, get
# delay buffers here. The repair command would also pad a thousand ends
# that the functional repair already met.
set delay_cell BUFx2_ASAP7_75t_L
set inserted 0
for {set round 0} {$round < 10} {incr round} {
  with_output_to_variable ends {
    report_checks -path_delay min -path_group asynchronous -slack_max $::env(SHIFT_REMOVAL_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1 -format end
  }
  set by_net [dict create]
  foreach line [split $ends \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]
        && $slack < $::env(SHIFT_REMOVAL_MARGIN)} {
      dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  if {[dict size $by_net] == 0} {
    break
  }
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pins] \
      -buffer_name shift_hold -net_name shift_hold
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 897 "shift hold: $inserted delay buffers"
check_placement -verbose
stage_report 4_cts_shift

# global routing starts from this database
write_db $::env(RESULTS_DIR)/4_cts.odb
