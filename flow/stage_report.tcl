namespace eval stage {
  # midpoint of the early and late arrival of a rising clock at a pin
  proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return ""
  }

  proc corners {} {
    return [lmap scene [sta::scenes] {$scene name}]
  }

  # Register clock pins as the mean arrival counts them: clock gates and
  # macros are no sinks of the tree.
  proc register_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend pins $clock
      }
    }
    return $pins
  }

  proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # {clock {corner {instance arrival}}} of every register
  proc arrivals {} {
    set found [dict create]
    foreach iterm [register_clock_pins] {
      set pin [sta_pin $iterm]
      foreach corner [corners] {
        set result [arrival $pin $corner]
        if {$result ne ""} {
          dict set found [lindex $result 0] $corner [[$iterm getInst] getName] [lindex $result 1]
        }
      }
    }
    return $found
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    return $inputs
  }

  # Registers that a port reaches, or that reach it, through buffers and
  # inverters. Clock ports, and ports that no clocked path crosses (case
  # analysis, resets), are left out.
  proc port_registers {} {
    set block [ord::get_db_block]
    set skip {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend skip [get_full_name $source]
      }
    }
    set found [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set net [$bterm getNet]
      if {$net eq "NULL" || $name in $skip || [get_property [get_ports $name] clock_domains] eq ""} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
          set next {}
          foreach net $nets {
            foreach iterm [$net getITerms] {
              if {![$iterm isInputSignal]} {
                continue
              }
              set inst [$iterm getInst]
              if {[$inst findITerm CLK] ne "NULL"} {
                if {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in {D SI}} {
                  dict set found [$inst getName] $name
                }
              } elseif {[llength [signal_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                  }
                }
              }
            }
          }
          set nets $next
        }
      } else {
        for {set depth 0} {$depth < 16} {incr depth} {
          set driver [driver_of $net]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            dict set found [$inst getName] $name
            break
          }
          set inputs [signal_inputs $inst]
          if {[llength $inputs] != 1} {
            break
          }
          set net [[lindex $inputs 0] getNet]
        }
      }
    }
    return $found
  }

  # worst offset of the port registers from their clock's mean, per clock and corner
  proc port_offsets {arrivals} {
    set offsets [dict create]
    set counts [dict create]
    dict for {inst_name port} [port_registers] {
      dict for {clock by_corner} $arrivals {
        dict for {corner times} $by_corner {
          if {![dict exists $times $inst_name]} {
            continue
          }
          set offset [expr {[dict get $times $inst_name] - [mean [dict values $times]]}]
          set key [list $clock $corner]
          if {![dict exists $offsets $key] || abs($offset) > abs([lindex [dict get $offsets $key] 0])} {
            dict set offsets $key [list $offset $inst_name $port]
          }
          dict incr counts $key
        }
      }
    }
    return [list $offsets $counts]
  }

  # repeaters of the scan enable tree and the most loads on any of its nets
  proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set repeaters 0
    set widest 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [llength [signal_inputs $inst]] == 1 && [$inst findITerm CLK] eq "NULL"} {
          incr repeaters
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return [list $repeaters $widest]
  }

  proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    return [list $slvt $cells]
  }
}

proc stage_report {name} {
  set path $::env(REPORTS_DIR)/$name.rpt
  set report [open $path w]
  puts $report "figure corner value"
  foreach corner [stage::corners] {
    set scene [sta::find_scene $corner]
    foreach {label side} {setup max hold min} {
      puts $report [format "%s_wns_ps %s %.1f" $label $corner [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
      puts $report [format "%s_tns_ps %s %.1f" $label $corner \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }

  set arrivals [stage::arrivals]
  dict for {clock by_corner} $arrivals {
    dict for {corner times} $by_corner {
      set values [dict values $times]
      puts $report [format "%s_insertion_min_ps %s %.1f" $clock $corner [tcl::mathfunc::min {*}$values]]
      puts $report [format "%s_insertion_mean_ps %s %.1f" $clock $corner [stage::mean $values]]
      puts $report [format "%s_insertion_max_ps %s %.1f" $clock $corner [tcl::mathfunc::max {*}$values]]
      puts $report [format "%s_skew_ps %s %.1f" $clock $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
  lassign [stage::port_offsets $arrivals] offsets counts
  dict for {key entry} $offsets {
    lassign $key clock corner
    lassign $entry offset inst_name port
    puts $report [format "%s_port_registers %s %d" $clock $corner [dict get $counts $key]]
    puts $report [format "%s_port_register_offset_ps %s %.1f" $clock $corner $offset]
  }
  lassign [stage::scan_enable_tree] repeaters widest
  puts $report [format "scan_en_repeaters all %d" $repeaters]
  puts $report [format "scan_en_widest_fanout all %d" $widest]
  lassign [stage::slvt_share] slvt cells
  puts $report [format "cells all %d" $cells]
  puts $report [format "slvt_share_pct all %.1f" [expr {100.0 * $slvt / $cells}]]
  close $report

  # worst paths and skew as the timer reports them
  foreach corner [stage::corners] {
    report_clock_skew -setup -scenes $corner -digits 1 >> $path
    report_clock_skew -hold -scenes $corner -digits 1 >> $path
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $path
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $path
  utl::info FLW 895 "$name: setup [format %.1f [expr {[sta::worst_slack -max]}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack -min]}]] ps, report in $name.rpt"
}
