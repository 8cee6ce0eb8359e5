source $::env(SCRIPTS_DIR)/load.tcl
# the ECO stage writes its constraints with the fill database, named here
# within the results folder
if {[info exists ::env(PORT_REGISTERS_SDC)]} {
  load_design 6_final.odb $::env(PORT_REGISTERS_SDC)
} else {
  load_design 6_final.odb 6_final.sdc
}
source [file dirname [info script]]/../flow/stage_report.tcl

set offset_limit 30.0
set slvt_limit 35.0

foreach corner [stage::corners] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set failures 0
set arrivals [stage::arrivals]
set ports [stage::port_registers]
dict for {clock by_corner} $arrivals {
  dict for {corner times} $by_corner {
    set mean [stage::mean [dict values $times]]
    set checked 0
    set worst 0.0
    set late {}
    dict for {inst_name port} $ports {
      if {![dict exists $times $inst_name]} {
        continue
      }
      incr checked
      set offset [expr {[dict get $times $inst_name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > $offset_limit} {
        lappend late [format "%s (%s) %+.1f ps" $inst_name $port $offset]
      }
    }
    set line [format "%s %s: %d port registers, mean arrival %.1f ps, worst offset %+.1f ps, limit %.0f ps" \
      $clock $corner $checked $mean $worst $offset_limit]
    if {$checked == 0} {
      puts "fail $line: no port register found"
      incr failures
    } elseif {[llength $late] > 0} {
      puts "fail $line, [llength $late] beyond it"
      foreach entry [lrange $late 0 9] {
        puts "  $entry"
      }
      incr failures
    } else {
      puts "pass $line"
    }
  }
}

# hold at the port registers, inputs to their first flops and last flops to outputs
set groups [list inputs [get_ports {rx_* ring_in_*}] outputs [get_ports {pcs_* ring_out_*}]]
foreach corner [stage::corners] {
  foreach {side ports} $groups {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay min -corner $corner -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "fail hold $side $corner: no path found"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "hold %s %s: worst slack %+.1f ps at %s" $side $corner $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      puts "fail $line"
      incr failures
    } else {
      puts "pass $line"
    }
  }
}

lassign [stage::slvt_share] slvt cells
set share [expr {100.0 * $slvt / $cells}]
set line [format "slvt share: %d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]
if {$share > $slvt_limit} {
  puts "fail $line"
  incr failures
} else {
  puts "pass $line"
}

if {$failures > 0} {
  utl::error FLW 896 "port registers: $failures checks failed"
}
puts "port registers: all checks passed"
