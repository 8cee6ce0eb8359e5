namespace eval scan_order {
  proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    return [expr {$inputs == 1 && [$inst findITerm CLK] eq "NULL"}]
  }

  # the scan input reached from a net through buffers and inverters, or the
  # output port, as {kind object}
  proc follow {net end} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq $end} {
            return [list port $bterm]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $iterm]
          }
          if {[single_input $inst]} {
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
    return {}
  }

  proc trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end "scan_out\[$chain\]"
    set flops {}
    while {1} {
      lassign [follow $net $end] kind object
      if {$kind eq "port"} {
        return $flops
      }
      if {$kind ne "flop"} {
        utl::error FLW 901 "scan order: chain $chain breaks after [llength $flops] flops"
      }
      set inst [$object getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
  }

  proc gap {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
  }

  # members of a leaf from the one nearest the previous flop on, each to
  # its nearest remaining neighbour
  proc nearest_path {previous members} {
    set path {}
    while {[llength $members] > 0} {
      set best 0
      set best_gap Inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [gap $previous [lindex $members $index]]
        if {$gap < $best_gap} {
          set best $index
          set best_gap $gap
        }
      }
      set previous [lindex $members $best]
      lappend path $previous
      set members [lreplace $members $best $best]
    }
    return $path
  }

  proc distance {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set total [expr {$total + (abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / double($dbu)}]
    }
    return $total
  }

  # buffers left driving nothing, and their nets
  proc sweep {net} {
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          return
        }
        set driver $iterm
      }
      set next NULL
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![single_input $inst]} {
          return
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }
}

# Chains were stitched by place before the tree, so neighbours often hang
# on different clock leaves, and a quarter of the links missed hold at the
# fast corner. The middle of each chain is put in order of its clock leaves,
# in the order the chain first reaches them; its flops and both ends stay.
set before 0.0
set after 0.0
set links 0
set shared 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [scan_order::trace $chain]
  set before [expr {$before + [scan_order::distance $flops]}]
  if {[llength $flops] < 4} {
    continue
  }

  # leaves in the order the chain first reaches them
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [list [lindex $flops 0]]
  dict for {leaf members} $groups {
    lappend order {*}[scan_order::nearest_path [lindex $order end] $members]
  }
  lappend order [lindex $flops end]

  # new links from each flop's output net to the next flop's scan input
  set old_nets {}
  foreach inst [lrange $order 1 end] {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    incr links
    if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr shared
    }
  }
  foreach net [lsort -unique $old_nets] {
    scan_order::sweep $net
  }
  if {[llength [scan_order::trace $chain]] != [llength $flops]} {
    utl::error FLW 902 "scan order: chain $chain changed its length"
  }
  set after [expr {$after + [scan_order::distance $order]}]
}
utl::info FLW 903 [format "scan order: %d of %d links within one clock leaf, %.0f um of links, %.0f before" \
  $shared $links $after $before]
