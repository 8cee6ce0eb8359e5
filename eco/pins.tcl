namespace eval eco {
  # x spans of the supply wires of a layer that reach below y, widened by
  # the layer's spacing and half a pin width
  proc supply_spans {layer reach} {
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer && [$box yMin] < $reach} {
            lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
          }
        }
      }
    }
    return $spans
  }

  # the first track at or east of x that no span covers
  proc free_track {tracks spans x} {
    foreach track $tracks {
      if {$track < $x} {
        continue
      }
      set blocked 0
      foreach span $spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return $track
      }
    }
    return ""
  }
}

# The pcs_* pins are spread evenly over the east half of the south edge,
# slot 0 at the west end, on M5 and M7 in turn. A pin that would stand under
# a supply strap or riser of its layer slides east to the next free track, so
# that its wire can leave straight north over the macro row.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set names [eco::pcs_order]
set ports [get_ports pcs_*]
if {[llength $ports] != [llength $names]} {
  utl::error FLW 901 "pin move: [llength $ports] pcs_* ports, [llength $names] in the slot order"
}
foreach name $names {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 902 "pin move: no port $name"
  }
}

# supply wires that reach into the south macro row
set layers {}
set reach [expr {40 * $dbu}]
foreach name {M5 M7} {
  set layer [$tech findLayer $name]
  lappend layers [list $name [[$block findTrackGrid $layer] getGridX] [eco::supply_spans $layer $reach]]
}

set start [expr {[$die xMin] + [$die dx] / 2 + $dbu / 2}]
set end [expr {[$die xMax] - $dbu / 2}]
set limit [expr {[$die xMax] - $dbu / 4}]
set step [expr {double($end - $start) / ([llength $names] - 1)}]
set gap [expr {$dbu / 20}]
set last -1
set index 0
suppress_message PPL 70
foreach name $names {
  lassign [lindex $layers [expr {$index % 2}]] layer tracks spans
  set aim [expr {max(int($start + $index * $step), $last + $gap)}]
  set x [eco::free_track $tracks $spans $aim]
  if {$x eq "" || $x > $limit} {
    utl::error FLW 903 "pin move: no free $layer track for $name east of [expr {$aim / double($dbu)}] um"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  set last $x
  incr index
}
unsuppress_message PPL 70
utl::info FLW 904 [format "pin move: %d pcs_* pins on the south edge from %.3f to %.3f um" \
  [llength $names] [expr {$start / double($dbu)}] [expr {$last / double($dbu)}]]
