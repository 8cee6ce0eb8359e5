namespace eval macro_clock {
  variable row_master BUFx16f_ASAP7_75t_L
  variable macro_master BUFx12f_ASAP7_75t_L
  variable slew_limit 60.0
  variable sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  variable reach 120.0

  # midpoint of the early and late arrival of a rising clock at a pin
  proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc iterm_arrival {iterm corner} {
    return [arrival [iterm_pin $iterm] $corner]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # nets reached from the clock port through buffers alone
  proc ungated_nets {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # registers whose outputs reach an input pin, a few gates deep
  proc sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 6} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list $inst]
    }
    set found {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[sources $input [expr {$depth + 1}]]
      }
    }
    return $found
  }

  proc mean_arrival {registers corner} {
    set times {}
    foreach register $registers {
      set time [iterm_arrival [$register findITerm CLK] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # mean arrival of a macro's clock pins, through their gates
  proc macro_arrival {inst_name pins_of corner} {
    set block [ord::get_db_block]
    set times {}
    foreach pin [dict get $pins_of $inst_name] {
      lappend times [iterm_arrival [[$block findInst $inst_name] findITerm $pin] $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # the input pin of a net nearest to a point: its place and distance in microns
  proc nearest {net point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best [list $point 1e9]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match macro_clock_* [[$iterm getInst] getName]]} {
        continue
      }
      set place [center [[$iterm getInst] getBBox]]
      set distance [expr {(abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])) / double($dbu)}]
      if {$distance < [lindex $best 1]} {
        set best [list $place $distance]
      }
    }
    return $best
  }

  # The latest tap net that is not later than the aim, within reach of the
  # point: smaller buffers can then add the delay that is missing.
  proc choose {taps point aim} {
    variable reach
    set best ""
    set best_time -1e9
    foreach tap $taps {
      lassign $tap net time
      if {$time > $aim + 2.0 || $time <= $best_time || [lindex [nearest $net $point] 1] > $reach} {
        continue
      }
      set best $tap
      set best_time $time
    }
    return $best
  }

  # larger of the rising and falling slew at a pin, at one corner
  proc slew {pin corner} {
    with_output_to_variable text [list report_slews -scene $corner $pin]
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      return [expr {max($rise, $fall)}]
    }
    return ""
  }

  # The size of a buffer that brings the macro clock pins behind it nearest
  # their target, with the slews at the pins that it drives within the
  # typical limit at the slow corner.
  proc fit {buffer macros pins_of target corner} {
    variable sizes
    variable slew_limit
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [iterm_pin $iterm]
      }
    }
    set best [lindex $sizes end]
    set best_error 1e9
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set errors {}
      foreach inst_name $macros {
        foreach pin_name [dict get $pins_of $inst_name] {
          set pin [iterm_pin [[$block findInst $inst_name] findITerm $pin_name]]
          lappend errors [expr {abs([arrival $pin $corner] - $target)}]
        }
      }
      set worst_slew [tcl::mathfunc::max {*}[lmap pin $loads {slew $pin slow}]]
      set error [tcl::mathfunc::max {*}$errors]
      if {$error < $best_error && $worst_slew <= $slew_limit} {
        set best $size
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    return $best
  }

  proc add_buffer {master name point input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $inst
  }
}

# The macro clock gates, taken off before the tree, hang on a branch of the
# ungated tree: a buffer for each macro row, fed from the tree net that
# brings the macro clock pins, through their gates, MACRO_CLOCK_LEAD ps ahead
# of the registers that drive the macros, and a buffer by each macro for the
# gates of its two clock pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD)
set corner $::env(MACRO_CLOCK_CORNER)
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# macro pins by macro, the gate of each pin, and the clock ports whose nets they were on
set pins_of [dict create]
set gate_of [dict create]
set ports [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name gate_name net_name
  dict lappend pins_of $inst_name $pin_name
  dict set gate_of "$inst_name/$pin_name" $gate_name
  foreach bterm [[$block findNet $net_name] getBTerms] {
    dict set ports [$bterm getName] 1
  }
}
if {[dict size $ports] != 1} {
  utl::error FLW 891 "macro clocks: the macros hang on [dict size $ports] clock ports, one expected"
}
estimate_parasitics -placement

# rows north and south of the middle
set rows [dict create]
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  lassign [macro_clock::center [[$inst findITerm [lindex $pins 0]] getBBox]] x y
  set row [expr {$y > $middle ? "north" : "south"}]
  dict lappend rows $row [list $inst_name $x $y]
}

set taps {}
foreach net [macro_clock::ungated_nets [lindex [dict keys $ports] 0]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set time [macro_clock::iterm_arrival $iterm $corner]
      if {$time ne ""} {
        lappend taps [list $net $time]
      }
      break
    }
  }
}

set plan [dict create]
set buffer_count 0
dict for {row members} $rows {
  set members [lsort -real -index 1 $members]

  # registers behind the row's macros, and the row's target arrival
  set registers {}
  foreach member $members {
    set inst_name [lindex $member 0]
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getMTerm] getName] ni [dict get $pins_of $inst_name]} {
        lappend registers {*}[macro_clock::sources $iterm 0]
      }
    }
  }
  set registers [lsort -unique $registers]
  set mean [macro_clock::mean_arrival $registers $corner]
  if {$mean eq ""} {
    utl::error FLW 892 "macro clocks: no clocked register drives the $row row"
  }
  set target [expr {$mean - $lead}]

  # The row buffer stands by its tap, each macro's buffer and gates by its
  # clock pins, so that a gated branch is a short stub in the pin channel.
  set row_point [list [expr {int(([lindex $members 0 1] + [lindex $members end 1]) / 2)}] [lindex $members 0 2]]
  set tap [macro_clock::choose $taps $row_point [expr {$target - 50.0}]]
  if {$tap eq ""} {
    utl::error FLW 893 "macro clocks: no ungated tree net within $macro_clock::reach um of the $row row"
  }
  set row_buffer [macro_clock::add_buffer $macro_clock::row_master "macro_clock_$row" \
    [lindex [macro_clock::nearest [lindex $tap 0] $row_point] 0] [lindex $tap 0]]
  set buffers {}
  foreach member $members {
    lassign $member inst_name x y
    set point [list [expr {int($x)}] [expr {int($y)}]]
    set buffer [macro_clock::add_buffer $macro_clock::macro_master "macro_clock_${row}_[llength $buffers]" \
      $point [[$row_buffer findITerm Y] getNet]]
    set inst [$block findInst $inst_name]
    foreach pin [dict get $pins_of $inst_name] {
      set gate [$block findInst [dict get $gate_of "$inst_name/$pin"]]
      lassign [macro_clock::center [[$inst findITerm $pin] getBBox]] gate_x gate_y
      $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    lappend buffers [list $buffer [list $inst_name]]
    incr buffer_count
  }
  dict set plan $row [list $row_buffer $target $row_point $registers [lmap member $members {lindex $member 0}] $buffers]
}

# Each tap that is early enough is tried with the row buffer by its nearest
# pin and at points on the way from there to the row, inside the band
# between the macro rows, and the row keeps the place whose macros arrive
# nearest the target without passing it, since the buffer sizes below can
# only add delay. A search that stepped from tap to tap by the measured
# delay settled 40 ps late once the register tree's root had moved.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}
set band_margin [expr {4 * $dbu}]
dict for {row entry} $plan {
  lassign $entry row_buffer target point registers macros buffers
  set input [$row_buffer findITerm A]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net time
    if {$time > $target - 20.0 || [string match macro_clock_* [$net getName]]} {
      continue
    }
    lassign [macro_clock::nearest $net $point] pin distance
    if {$distance > $macro_clock::reach} {
      continue
    }
    foreach share {0.0 0.25 0.5 0.75} {
      set x [expr {int([lindex $pin 0] + $share * ([lindex $point 0] - [lindex $pin 0]))}]
      set y [expr {int([lindex $pin 1] + $share * ([lindex $point 1] - [lindex $pin 1]))}]
      set y [expr {min(max($y, $band_low + $band_margin), $band_high - $band_margin)}]
      $input disconnect
      $input connect $net
      $row_buffer setLocation $x $y
      estimate_parasitics -placement
      set times {}
      foreach inst_name $macros {
        lappend times [macro_clock::macro_arrival $inst_name $pins_of $corner]
      }
      set end [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set cost [expr {$end > $target ? 1000.0 + $end - $target : $target - $end}]
      utl::info FLW 898 [format "macro clocks: %s row on %s at %.1f %.1f, macros at %.1f ps, target %.1f ps" \
        $row [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $end $target]
      if {$cost < $best_cost} {
        set best [list $net [list $x $y]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 899 "macro clocks: no tap for the $row row"
  }
  $input disconnect
  $input connect [lindex $best 0]
  $row_buffer setLocation {*}[lindex $best 1]
}

# Sizes of the row buffer, then of each macro's buffer, trim the arrivals.
dict for {row entry} $plan {
  lassign $entry row_buffer target point registers macros buffers
  macro_clock::fit $row_buffer $macros $pins_of $target $corner
  foreach pair $buffers {
    macro_clock::fit [lindex $pair 0] [lindex $pair 1] $pins_of $target $corner
  }
}
global_connect
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report "lead of each macro clock pin, through its gate, over the mean of the registers that drive its row's macros"
puts $report "macro pin row gate tap_net lead_fast_ps lead_slow_ps slew_fast_ps slew_slow_ps"
set leads {}
dict for {row entry} $plan {
  lassign $entry row_buffer target point registers macros buffers
  set means [dict create]
  foreach other {fast slow} {
    dict set means $other [macro_clock::mean_arrival $registers $other]
  }
  foreach inst_name $macros {
    foreach pin_name [dict get $pins_of $inst_name] {
      set pin [[$block findInst $inst_name] findITerm $pin_name]
      set row_leads [lmap other {fast slow} {
        expr {[dict get $means $other] - [macro_clock::iterm_arrival $pin $other]}
      }]
      set slews [lmap other {fast slow} {macro_clock::slew [macro_clock::iterm_pin $pin] $other}]
      lappend leads [lindex $row_leads [expr {$corner eq "fast" ? 0 : 1}]]
      puts $report [format "%s %s %s %s %s %.1f %.1f %.1f %.1f" $inst_name $pin_name $row \
        [dict get $gate_of "$inst_name/$pin_name"] [[[$row_buffer findITerm A] getNet] getName] {*}$row_leads {*}$slews]
    }
  }
}
close $report
utl::info FLW 894 "macro clocks: [dict size $plan] row and $buffer_count macro buffers, 32 gates, leads [format %.1f [tcl::mathfunc::min {*}$leads]] to [format %.1f [tcl::mathfunc::max {*}$leads]] ps at the $corner corner"
