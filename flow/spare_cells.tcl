namespace eval spare {
  # one cluster, in three rows: flops, then the gate, inverters and buffers,
  # then two-input gates. The last cell of each row is its tie cell.
  variable rows {
    {{dff_0 DFFHQNx1} {dff_1 DFFHQNx1} {dff_set_reset DFFASRHQNx1} {tie_high TIEHIx1}}
    {{scan_dff SDFHx1} {clock_gate ICGx1} {inv_0 INVx1} {inv_1 INVx2} {buf_0 BUFx2} {buf_1 BUFx4f} {tie_low_0 TIELOx1}}
    {{nand NAND2x1} {nor NOR2x1} {and AND2x2} {or OR2x2} {aoi AOI22x1} {oai OAI22x1} {xor XOR2x1} {xnor XNOR2x1} {tie_low_1 TIELOx1}}
  }

  # The active-low set and reset of the set-reset flop go high; every other
  # input goes low, clock pins included, so no spare is a clock sink.
  variable high_pins {SETN RESETN}

  # Cells of SPARES_IN_USE (lines of cell and role) are design cells. The
  # list is read once, and a line or cell that cannot be read is a fault of
  # the audit, so a check with a broken list fails.
  proc in_use {} {
    variable listed
    variable list_faults
    if {[info exists listed]} {
      return $listed
    }
    set listed [dict create]
    set list_faults {}
    if {![info exists ::env(SPARES_IN_USE)] || $::env(SPARES_IN_USE) eq ""} {
      return $listed
    }
    set path $::env(SPARES_IN_USE)
    if {[catch {open $path} file]} {
      lappend list_faults "list $path cannot be read"
      return $listed
    }
    set number 0
    foreach line [split [read $file] \n] {
      incr number
      set line [regsub {#.*$} $line {}]
      if {[string trim $line] eq ""} {
        continue
      }
      if {[catch {llength $line} words] || $words != 2} {
        lappend list_faults "list line $number is not a cell and a role"
        continue
      }
      lassign $line name role
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        lappend list_faults "listed $name is not in the design"
      }
      dict set listed $name $role
    }
    close $file
    if {[dict size $listed] == 0} {
      lappend list_faults "list $path names no cell"
    }
    return $listed
  }

  proc role {name} {
    set listed [in_use]
    return [expr {[dict exists $listed $name] ? [dict get $listed $name] : ""}]
  }

  proc spare_name {name} {
    return [expr {[string match spare_* $name] && ![dict exists [in_use] $name]}]
  }

  proc is_spare {inst} {
    return [spare_name [$inst getName]]
  }

  proc is_tie {master} {
    return [string match TIE* [$master getName]]
  }

  proc signal_iterm {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
  }

  # Count by kind, and every fault: an input that is open or not driven by a
  # spare tie cell, an output net on a spare that is not a tie cell, a tie
  # net that reaches a cell other than a spare, or a spare that can move.
  # A listed tie cell may drive spare inputs and design cells alike.
  proc audit {block} {
    variable list_faults
    set listed [in_use]
    set kinds [dict create]
    set faults $list_faults
    set count 0
    set clusters [dict create]
    foreach inst [$block getInsts] {
      if {![is_spare $inst]} {
        continue
      }
      incr count
      set master [$inst getMaster]
      regsub {_ASAP7_75t_\w+$} [$master getName] {} kind
      dict incr kinds $kind
      if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict set clusters $cluster 1
      }
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      foreach iterm [$inst getITerms] {
        if {![signal_iterm $iterm]} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            lappend faults "$pin is open"
            continue
          }
          set driver NULL
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq "NULL" || ![string match spare_* [$driver getName]] || ![is_tie [$driver getMaster]]} {
            lappend faults "$pin is on [$net getName], not a spare tie net"
          }
        } elseif {[is_tie $master]} {
          if {$net eq "NULL"} {
            continue
          }
          foreach other [$net getITerms] {
            if {![is_spare [$other getInst]]} {
              lappend faults "$pin drives [[$other getInst] getName], which is no spare"
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            lappend faults "$pin drives a port"
          }
        } elseif {$net ne "NULL"} {
          lappend faults "$pin drives [$net getName]"
        }
      }
    }
    set counts [join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] ", "]
    set line "spares: $count cells in [dict size $clusters] clusters ($counts)"
    if {[dict size $listed] > 0} {
      append line ", [dict size $listed] listed in use"
    }
    if {[llength $faults] == 0} {
      append line "; every input on a spare tie cell, no output net, all fixed"
    } else {
      append line "; [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    }
    return [list $count $faults $line]
  }
}
