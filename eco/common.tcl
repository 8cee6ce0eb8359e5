namespace eval eco {
  # pcs_* ports in the order of the east edge of the base, slot 0 first
  proc pcs_order {} {
    set names {}
    for {set slot 0} {$slot < 8} {incr slot} {
      if {$slot % 4 == 0} {
        lappend names "pcs_valid\[[expr {$slot / 4}]\]"
      }
      lappend names "pcs_marker\[$slot\]"
      for {set bit [expr {4 * $slot + 3}]} {$bit >= 4 * $slot} {incr bit -1} {
        lappend names "pcs_lane\[$bit\]"
      }
      for {set bit [expr {66 * $slot + 65}]} {$bit >= 66 * $slot} {incr bit -1} {
        lappend names "pcs_block\[$bit\]"
      }
    }
    return $names
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # {name {master x y orient}} of every cell but the fillers
  proc cells {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    return $found
  }

  proc standard_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr count
      }
    }
    return $count
  }

  proc macros {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
      }
    }
    return $names
  }

  # Nets and cells reached from the ports on clock nets. Buffers and
  # inverters pass the clock on from their input, clock gates from CLK, and
  # every other pin on a clock net is a sink.
  proc clock_network {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets $net
      }
    }
    set net_pins [dict create]
    set cells [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $net_pins [$net getName]]} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        lappend pins "[$inst getName]/$pin"
        if {![$iterm isInputSignal]} {
          continue
        }
        set gate [expr {[string match ICG* [$master getName]] && $pin eq "CLK"}]
        set repeater [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"
          && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
        if {$gate || $repeater} {
          dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      dict set net_pins [$net getName] [lsort $pins]
    }
    return [list $net_pins $cells]
  }

  # {port {layer x y}} of every pin, centres in microns
  proc pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set found [$bterm getName] [list [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
    return $found
  }

  # {port {{layer x0 y0 x1 y1} ...}} of every shape of every pin, in microns
  proc pin_shapes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        }
      }
      dict set found [$bterm getName] [lsort $shapes]
    }
    return $found
  }

  # what the ECO is judged by, as a dict that can be written to a file;
  # SNAPSHOT_PIN_SHAPES=1 adds every pin shape
  proc snapshot {} {
    lassign [clock_network] clock_nets clock_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set snapshot [dict create cells [cells] standard_cells [standard_cell_count] macros [macros] \
      clock_nets $clock_nets clock_cells $clock_cells \
      pins [pins] die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
    if {[info exists ::env(SNAPSHOT_PIN_SHAPES)] && $::env(SNAPSHOT_PIN_SHAPES) eq "1"} {
      dict set snapshot pin_shapes [pin_shapes]
    }
    return $snapshot
  }

  proc write_snapshot {snapshot path} {
    set file [open $path w]
    puts $file $snapshot
    close $file
  }

  proc read_snapshot {path} {
    set file [open $path]
    set snapshot [read $file]
    close $file
    return $snapshot
  }

  # {added resized moved}: names of the cells of the second snapshot that
  # the first lacks, or has with another master or place
  proc changes {before after} {
    set added {}
    set resized {}
    set moved {}
    set old [dict get $before cells]
    dict for {name entry} [dict get $after cells] {
      if {![dict exists $old $name]} {
        lappend added $name
        continue
      }
      set previous [dict get $old $name]
      if {[lindex $entry 0] ne [lindex $previous 0]} {
        lappend resized $name
      }
      if {[lrange $entry 1 end] ne [lrange $previous 1 end]} {
        lappend moved $name
      }
    }
    return [list $added $resized $moved]
  }
}
