set here [file dirname [info script]]
source $here/check_macros.tcl
source $here/check_supplies.tcl
source $here/check_constraints.tcl

set block [ord::get_db_block]

# Every port that switches must drive one buffer first. scan_en switches in
# scan shift, and placement's repair leaves its port on repeaters and on a
# macro clock gate, so one buffer takes all of the port's loads.
set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set first [get_cells -of_objects [lindex $loads 0]]
if {[llength $loads] != 1 || ![string match BUF* [get_property $first ref_name]]} {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -buffer_name scan_en_port -net_name scan_en_port
  detailed_placement
  utl::info FLW 873 "scan_en: port buffer for [llength $loads] loads"
}

# Timing gives no slew to a net that case analysis holds constant, so the
# repair never saw the nets of test_mode and scan_en, which sign-off judges
# too. They are repaired here with both ports free, with 10% of margin for
# the routed wires.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
set_case_analysis 0 [get_ports {test_mode scan_en}]

# scan_en tree: repeaters and the largest fanout of any of its nets
set nets [list [[$block findBTerm scan_en] getNet]]
set repeaters 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr repeaters
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}
utl::info FLW 871 "scan_en: $repeaters repeaters, at most $widest loads on a net"

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v

# worst paths, then slack by unit for endpoints within a tenth of the period
set margin [expr {0.1 * [get_property [get_clocks line_clk] period]}]
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
with_output_to_variable endpoints {
  report_checks -path_delay max -format end -sort_by_slack -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -digits 1
}
set units [dict create]
foreach line [split $endpoints \n] {
  if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
    if {![regexp {^(g_instance\\?\[\d+\\?\][./]u_\w+|u_\w+)} $pin -> unit]} {
      set unit top
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 0]
    }
    lassign [dict get $units $unit] worst near failing
    dict set units $unit [list [expr {min($worst, $slack)}] [incr near] \
      [expr {$failing + ($slack < 0)}]]
  }
}
set table [open $report a]
puts $table "\nunit worst_slack_ps endpoints_within_[format %.0f $margin]ps failing"
foreach unit [lsort [dict keys $units]] {
  puts $table "$unit [join [dict get $units $unit]]"
}
close $table
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
utl::info FLW 872 "placed: worst slack [format %.1f [sta::worst_slack -max]] ps"
