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

  proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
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
  proc audit {block} {
    set kinds [dict create]
    set faults {}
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
          if {$driver eq "NULL" || ![is_spare $driver] || ![is_tie [$driver getMaster]]} {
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
    set listed [join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] ", "]
    set line "spares: $count cells in [dict size $clusters] clusters ($listed)"
    if {[llength $faults] == 0} {
      append line "; every input on a spare tie cell, no output net, all fixed"
    } else {
      append line "; [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    }
    return [list $count $faults $line]
  }
}
