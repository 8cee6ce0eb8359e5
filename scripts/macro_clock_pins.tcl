# MACRO_CLOCK_PINS_SDC names the constraints in the results folder, and
# MACRO_CLOCK_PINS_DEF a DEF to read in place of 6_final.odb.
source $::env(SCRIPTS_DIR)/load.tcl

namespace eval macro_pins {
  variable corners {fast slow}
  variable expected 32
  variable script [file normalize [info script]]

  # midpoint of the early and late arrival of a rising clock at a pin
  proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  # larger of the rising and falling slew at a pin
  proc slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      return [expr {max($rise, $fall)}]
    }
    return ""
  }

  proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc driven {net} {
    if {[driver_of $net] ne "NULL"} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    return 0
  }

  proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
      set time [arrival [iterm_pin [$register findITerm CLK]] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  proc data_file {corner} {
    return $::env(OBJECTS_DIR)/macro_clock_pins_$corner.txt
  }

  # The written constraints name the slow library for the driving cells,
  # which a session of another corner lacks: the cell is then taken from
  # the corner's own library, as in a session with both.
  proc read_constraints {corner} {
    set name [expr {[info exists ::env(MACRO_CLOCK_PINS_SDC)] ? $::env(MACRO_CLOCK_PINS_SDC) : "6_final.sdc"}]
    set in [open $::env(RESULTS_DIR)/$name]
    set text [read $in]
    close $in
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set path $::env(OBJECTS_DIR)/macro_clock_pins_$corner.sdc
    set out [open $path w]
    puts -nonewline $out $text
    close $out
    read_sdc $path
  }

  # the routed database, or a DEF of it, at one corner
  proc load_routed {corner} {
    source_env_var_if_exists PLATFORM_TCL
    uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
    if {[env_var_exists_and_non_empty MACRO_CLOCK_PINS_DEF]} {
      read_lef $::env(TECH_LEF)
      read_lef $::env(SC_LEF)
      foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
      }
      read_def $::env(MACRO_CLOCK_PINS_DEF)
    } else {
      read_db $::env(RESULTS_DIR)/6_final.odb
    }
    read_constraints $corner
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
      uplevel #0 [list source $::env(PLATFORM_DIR)/derate.tcl]
    }
    uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  }

  # the kit's rules hold one model, the flow's
  proc extract {corner} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/macro_clock_pins_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
    set_propagated_clock [all_clocks]
  }

  # {macro pin gate} of each macro input driven by a clock gate whose clock
  # pin is wired to a driven net
  proc gated_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set gate [$driver getInst]
        set clock [[$gate findITerm CLK] getNet]
        if {$clock eq "NULL" || ![driven $clock]} {
          puts "fail [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName] with no clock on its CLK pin"
          continue
        }
        lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
      }
    }
    return $found
  }

  proc measure {corner} {
    variable expected
    load_routed $corner
    set block [ord::get_db_block]
    set pins [gated_pins]
    if {[llength $pins] != $expected} {
      utl::error FLW 921 "macro clock pins: [llength $pins] gated macro clock pins found, $expected expected"
    }
    extract $corner

    # rows north and south of the middle, by each macro's first clock pin
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set pins_of [dict create]
    foreach entry $pins {
      dict lappend pins_of [lindex $entry 0] [lindex $entry 1]
    }
    set rows [dict create]
    dict for {inst_name names} $pins_of {
      set inst [$block findInst $inst_name]
      set y [lindex [center [[$inst findITerm [lindex $names 0]] getBBox]] 1]
      dict lappend rows [expr {$y > $middle ? "north" : "south"}] $inst_name
    }

    set out [open [data_file $corner] w]
    set failures 0
    dict for {row macros} $rows {
      set registers {}
      foreach inst_name $macros {
        foreach iterm [[$block findInst $inst_name] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
              && [[$iterm getMTerm] getName] ni [dict get $pins_of $inst_name]} {
            lappend registers {*}[sources $iterm 0]
          }
        }
      }
      set registers [lsort -unique $registers]
      set mean [mean_arrival $registers $corner]
      puts [format "%s %s: %d registers drive %d macros, mean arrival %s ps" $corner $row \
        [llength $registers] [llength $macros] [expr {$mean eq "" ? "none" : [format %.1f $mean]}]]
      foreach inst_name $macros {
        foreach pin_name [dict get $pins_of $inst_name] {
          set pin [iterm_pin [[$block findInst $inst_name] findITerm $pin_name]]
          set time [arrival $pin $corner]
          set pin_slew [slew $pin $corner]
          if {$mean eq "" || $time eq "" || $pin_slew eq ""} {
            puts "fail $corner $inst_name/$pin_name: arrival '$time', slew '$pin_slew', register mean '$mean'"
            incr failures
            continue
          }
          puts $out [list $inst_name $pin_name [expr {$mean - $time}] $pin_slew]
        }
      }
    }
    close $out
    if {$failures > 0} {
      file delete [data_file $corner]
      utl::error FLW 922 "macro clock pins: the figures of $failures pins could not be read at the $corner corner"
    }
  }

  proc read_figures {corner} {
    set figures [dict create]
    set in [open [data_file $corner]]
    foreach line [split [string trim [read $in]] "\n"] {
      lassign $line inst_name pin_name lead pin_slew
      dict set figures [list $inst_name $pin_name] [list $lead $pin_slew]
    }
    close $in
    return $figures
  }

  # a session for each corner, side by side, with half the threads each
  proc run_corners {} {
    variable corners
    variable expected
    variable script
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
    set threads [expr {max(1, $::env(NUM_CORES) / [llength $corners])}]
    set path $::env(REPORTS_DIR)/6_macro_clock_pins.rpt
    file delete $path
    set saved $::env(CORNERS)
    set sessions {}
    foreach corner $corners {
      file delete [data_file $corner]
      set ::env(CORNERS) $corner
      set ::env(MACRO_CLOCK_PINS_CORNER) $corner
      set log $::env(LOG_DIR)/macro_clock_pins_$corner.log
      set command [list $exe -exit -no_init -no_splash -threads $threads $script]
      lappend sessions $corner $log [open |[list {*}$command >& $log] w]
    }
    set ::env(CORNERS) $saved
    unset ::env(MACRO_CLOCK_PINS_CORNER)

    set failed {}
    foreach {corner log session} $sessions {
      if {[catch {close $session}]} {
        lappend failed $corner
        set in [open $log]
        foreach line [split [read $in] "\n"] {
          if {[regexp {^fail |ERROR} $line]} {
            puts "$corner: $line"
          }
        }
        close $in
      }
    }
    if {[llength $failed] > 0} {
      utl::error FLW 923 "macro clock pins: the [join $failed { and }] session[expr {[llength $failed] > 1 ? "s" : ""}] failed"
    }

    set figures [dict create]
    foreach corner $corners {
      dict set figures $corner [read_figures $corner]
    }
    set keys [dict keys [dict get $figures [lindex $corners 0]]]
    foreach corner $corners {
      set found [dict keys [dict get $figures $corner]]
      if {[llength $found] != $expected || [lsort $found] ne [lsort $keys]} {
        utl::error FLW 924 "macro clock pins: the $corner corner has [llength $found] pins, not the $expected of the others"
      }
    }

    set report [open $path w]
    puts $report "lead of each macro clock pin, through its gate, over the mean of the registers that drive its row's macros, routed and extracted, one corner a session"
    puts $report "macro pin [join [lmap corner $corners {string cat lead_${corner}_ps}]] [join [lmap corner $corners {string cat slew_${corner}_ps}]]"
    set columns {}
    foreach key $keys {
      set values {}
      foreach index {0 1} {
        foreach corner $corners {
          lappend values [lindex [dict get $figures $corner $key] $index]
        }
      }
      lappend columns $values
      puts $report [format "%s %s %.1f %.1f %.1f %.1f" {*}$key {*}$values]
    }
    foreach bound {min max} {
      set values {}
      for {set column 0} {$column < 4} {incr column} {
        lappend values [tcl::mathfunc::$bound {*}[lmap row $columns {lindex $row $column}]]
      }
      puts $report [format "%s all %.1f %.1f %.1f %.1f" $bound {*}$values]
    }
    close $report
    set leads [lmap row $columns {lindex $row 0}]
    utl::info FLW 925 "macro clock pins: $expected pins, leads [format %.1f [tcl::mathfunc::min {*}$leads]]\
      to [format %.1f [tcl::mathfunc::max {*}$leads]] ps at the [lindex $corners 0] corner, report in [file tail $path]"
  }
}

if {[info exists ::env(MACRO_CLOCK_PINS_CORNER)]} {
  macro_pins::measure $::env(MACRO_CLOCK_PINS_CORNER)
} else {
  macro_pins::run_corners
}
