# A first placement without timing gives the flops their rough places. The
# timing-driven placement that follows starts afresh with the chains in.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

namespace eval scan {
  variable domains [dict create]

  proc is_port {object} {
    return [string match *dbBTerm* $object]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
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

  # clock port behind a clock pin, through buffers, inverters and clock gates
  proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return ""
      }
      if {[is_port $driver]} {
        return [$driver getName]
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm CLK]
      } else {
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
          return ""
        }
        set iterm [lindex $inputs 0]
      }
    }
    return ""
  }

  proc domain {inst} {
    variable domains
    if {![dict exists $domains $inst]} {
      set clock [$inst findITerm CLK]
      dict set domains $inst [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
    }
    return [dict get $domains $inst]
  }

  # registers in the fan-in of a pin, a few gates deep
  proc source_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_port $driver]} {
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
    foreach input [signal_inputs $inst] {
      lappend found {*}[source_registers $input [expr {$depth + 1}]]
    }
    return $found
  }

  proc center {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # Columns about 3 um wide, walked down and up in turn. An even count of
  # columns starts and ends the chain at the north edge, near its ports.
  proc snake {flops} {
    set placed {}
    foreach flop $flops {
      lappend placed [list $flop {*}[center $flop]]
    }
    set xs [lsort -real [lmap item $placed {lindex $item 1}]]
    set left [lindex $xs 0]
    set span [expr {[lindex $xs end] - $left + 1e-3}]
    set columns [expr {max(2, 2 * int(round($span / 6.0)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set members {}
      foreach item $placed {
        set index [expr {min($columns - 1, int(([lindex $item 1] - $left) / $span * $columns))}]
        if {$index == $column} {
          lappend members $item
        }
      }
      set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real $direction -index 2 $members] {
        lappend order [lindex $item 0]
      }
    }
    return $order
  }

  # Barred flops move in from the ends, so that no chain starts or ends on a
  # synchronizer stage or a flop behind a cleared stage.
  proc settle_ends {order crossing} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $crossing [lindex $order $index]]} {
        set last [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $last
        break
      }
    }
    for {set index 0} {$index < [llength $order]} {incr index} {
      if {![dict exists $crossing [lindex $order $index]]} {
        set first [lindex $order $index]
        set order [linsert [lreplace $order $index $index] 0 $first]
        break
      }
    }
    return $order
  }

  # removes buffers and ties left driving nothing
  proc sweep {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          return
        }
        set driver $iterm
      }
      set next "NULL"
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] > 1 || [$inst findITerm CLK] ne "NULL"} {
          return
        }
        if {[llength $inputs] == 1} {
          set next [[lindex $inputs 0] getNet]
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }

  proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 861 "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_net"]
      $bterm connect $net
    }
    return $net
  }

  proc stitch {chain order} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$chain\]"]
    set index 0
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain}_$index"]
        $output connect $net
      }
      incr index
    }
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_output eq "NULL"} {
      utl::error FLW 862 "scan: no port scan_out\[$chain\]"
    }
    set old [$scan_output getNet]
    if {$old ne "NULL"} {
      $scan_output disconnect
      sweep $old
    }
    $scan_output connect $net
  }
}

# Spare scan flops have their clock tied low and stay out of every chain.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
source [file join [file dirname [info script]] spare_cells.tcl]
lassign [spare::audit $block] spare_count spare_faults spare_line
if {[llength $spare_faults] > 0} {
  utl::error FLW 867 "scan: $spare_line"
}
utl::info FLW 868 "scan: $spare_line, none in a chain"

set by_domain [dict create line_clk {} ring_clk {}]
foreach flop $flops {
  set clock [scan::domain $flop]
  if {![dict exists $by_domain $clock]} {
    utl::error FLW 863 "scan: [$flop getName] is clocked from '$clock', not line_clk or ring_clk"
  }
  dict lappend by_domain $clock $flop
}

# first and second stages behind a clock crossing
set crossing [dict create]
foreach flop $flops {
  foreach source [scan::source_registers [$flop findITerm D] 0] {
    if {[scan::domain $source] ne [scan::domain $flop]} {
      dict set crossing $flop 1
      break
    }
  }
}
foreach flop $flops {
  if {[dict exists $crossing $flop]} {
    continue
  }
  foreach source [scan::source_registers [$flop findITerm D] 0] {
    if {[dict exists $crossing $source] && [dict get $crossing $source] == 1} {
      dict set crossing $flop 2
      break
    }
  }
}
utl::info FLW 864 "scan: [dict size $crossing] flops sit behind a clock crossing"

# The two flops behind a stage with an asynchronous clear or set (the reset
# synchronizers' cleared stages, the line reset catch) may drive no port, so
# they keep off the ends of the chains too.
set cleared [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]
      && ([$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL")} {
    dict set cleared $inst 1
  }
}
set behind_cleared [dict create]
foreach depth {1 2} {
  foreach flop $flops {
    if {[dict exists $behind_cleared $flop]} {
      continue
    }
    foreach source [scan::source_registers [$flop findITerm D] 0] {
      if {($depth == 1 && [dict exists $cleared $source])
          || ($depth == 2 && [dict exists $behind_cleared $source] && [dict get $behind_cleared $source] == 1)} {
        dict set behind_cleared $flop $depth
        break
      }
    }
  }
}
utl::info FLW 869 "scan: [dict size $behind_cleared] flops sit behind a cleared stage"
set barred_ends [dict merge $crossing $behind_cleared]

# line flops in seven stripes of equal count, west to east
set line [dict get $by_domain line_clk]
set sorted [lmap item [lsort -real -index 1 [lmap flop $line {list $flop [lindex [scan::center $flop] 0]}]] {lindex $item 0}]
set count [llength $sorted]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $sorted $first $last]
}
lappend chains [dict get $by_domain ring_clk]

for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    utl::error FLW 865 "scan: chain $chain has no flops"
  }
  set order [scan::settle_ends [scan::snake $members] $barred_ends]
  scan::stitch $chain $order
  utl::info FLW 866 "scan: chain $chain has [llength $order] flops"
}
