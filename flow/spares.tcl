source [file dirname [info script]]/spare_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt L

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# keep-outs: each macro row with its halo and pin channels, and the clock
# root, which the tree builder puts at the centre of the register sinks
set keepouts {}
set macro_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_rows [[$inst getBBox] yMin] [$inst getBBox]
  }
}
set halo_x [um $::env(MACRO_ROWS_HALO_X)]
set halo_y [um $::env(MACRO_ROWS_HALO_Y)]
dict for {y boxes} $macro_rows {
  lappend keepouts [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $halo_x}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $halo_y}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $halo_x}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo_y}]]
}
if {[dict size $macro_rows] != 2} {
  utl::error FLW 941 "spares: [dict size $macro_rows] macro rows found, 2 expected"
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $keepouts {lindex $box 3}]]
set band_top [tcl::mathfunc::max {*}[lmap box $keepouts {lindex $box 1}]]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($band_bottom + $band_top) / 2}]
set root_clearance [um 8]
lappend keepouts [list [expr {$root_x - $root_clearance}] [expr {$root_y - $root_clearance}] \
  [expr {$root_x + $root_clearance}] [expr {$root_y + $root_clearance}]]

# rows by height, each a list of segments between macros and their halos
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $segments]]

# cells already placed (taps, end caps and macros), by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

# A cluster fits at x, y when its three rows lie inside the core, clear of
# the keep-outs and of every placed cell. One site is left between cells so
# that a later metal change can reach every pin.
proc cluster_fits {x row_index} {
  upvar segments segments row_ys row_ys taken taken keepouts keepouts site_width site_width db db vt vt
  foreach cells $spare::rows offset {0 1 2} {
    set y [lindex $row_ys [expr {$row_index + $offset}]]
    if {$y eq ""} {
      return 0
    }
    set x_next $x
    foreach cell $cells {
      set master [$db findMaster "[lindex $cell 1]_ASAP7_75t_$vt"]
      set x_end [expr {$x_next + [$master getWidth]}]
      set y_end [expr {$y + [$master getHeight]}]
      set inside 0
      foreach segment [dict get $segments $y] {
        if {$x_next >= [lindex $segment 0] && $x_end <= [lindex $segment 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        return 0
      }
      foreach box $keepouts {
        if {[overlaps $x_next $y $x_end $y_end $box]} {
          return 0
        }
      }
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {$x_next < [lindex $span 1] && $x_end > [lindex $span 0]} {
            return 0
          }
        }
      }
      set x_next [expr {$x_end + $site_width}]
    }
  }
  return 1
}

proc row_orient {y x} {
  upvar segments segments
  foreach segment [dict get $segments $y] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
}

# lower left corners: a regular grid over the standard-cell area, rows of
# the grid 18 um apart so that three fall in the band between the macro rows
set sites {}
for {set y 10.0} {$y < 125.0} {set y [expr {$y + 18.0}]} {
  for {set x 12.0} {$x < 178.0} {set x [expr {$x + 20.0}]} {
    lappend sites [list $x $y grid]
  }
}

# Extra clusters where the first planned change lies, at the places that
# synthesis and placement of the released netlist gave these cells: the
# ring node's line reset synchronizer and its status logic, the line reset
# synchronizer, and the ring reset synchronizer, which sits in a macro pin
# channel, so its cluster stands below the channel. Then one by each output
# register bank, east for the base pins and south-east for the ECO's.
lappend sites {42.0 74.0 ring_node_sync} {62.0 73.0 ring_node_status} \
  {106.0 92.0 line_reset} {80.0 92.0 ring_reset} {177.0 55.0 output_east} {160.0 16.0 output_south_east}

set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$vt]
set placed 0
set skipped {}
set cluster 0
foreach site $sites {
  lassign $site x_um y_um purpose
  set x [expr {[um $x_um] / $site_width * $site_width + [$core xMin] % $site_width}]
  set row_index 0
  while {$row_index < [llength $row_ys] - 1 && [lindex $row_ys $row_index] < [um $y_um]} {
    incr row_index
  }

  # A grid site on a keep-out is dropped. Otherwise the cluster slides a
  # site at a time, east and west in turn, past taps and its neighbours.
  set fitted 0
  set on_keepout 0
  foreach box $keepouts {
    if {[overlaps $x [lindex $row_ys $row_index] [expr {$x + [um 4.4]}] \
        [expr {[lindex $row_ys $row_index] + 3 * $row_height}] $box]} {
      set on_keepout 1
    }
  }
  if {!($on_keepout && $purpose eq "grid")} {
    for {set step 0} {$step < 220} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      if {[cluster_fits [expr {$x + $shift}] $row_index]} {
        set x [expr {$x + $shift}]
        set fitted 1
        break
      }
    }
  }
  if {!$fitted && $purpose eq "grid"} {
    lappend skipped "$x_um $y_um"
    continue
  }
  if {!$fitted} {
    utl::error FLW 943 "spares: no room for the $purpose cluster at $x_um $y_um"
  }

  set prefix [format "spare_%02d" $cluster]
  incr cluster
  set nets [dict create]
  foreach name {high low_0 low_1} {
    set net [odb::dbNet_create $block "${prefix}_$name"]
    $net setSigType SIGNAL
    dict set nets $name $net
  }
  foreach cells $spare::rows offset {0 1 2} low {low_0 low_0 low_1} {
    set y [lindex $row_ys [expr {$row_index + $offset}]]
    set x_next $x
    foreach cell $cells {
      lassign $cell kind base
      set master [$db findMaster "${base}_ASAP7_75t_$vt"]
      set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
      $inst setOrient [row_orient $y $x_next]
      $inst setLocation $x_next $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {![spare::signal_iterm $iterm]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$master eq $tie_high && [$iterm isOutputSignal]} {
          $iterm connect [dict get $nets high]
        } elseif {[spare::is_tie $master] && [$iterm isOutputSignal]} {
          $iterm connect [dict get $nets [expr {$kind eq "tie_low_0" ? "low_0" : "low_1"}]]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets [expr {$pin in $spare::high_pins ? "high" : $low}]]
        }
      }
      $inst setDoNotTouch 1
      dict lappend taken $y [list $x_next [expr {$x_next + [$master getWidth]}]]
      set x_next [expr {$x_next + [$master getWidth] + $site_width}]
      incr placed
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 942 [format "spares: %s at %.2f %.2f (%s)" $prefix \
    [expr {double($x) / $dbu}] [expr {double([lindex $row_ys $row_index]) / $dbu}] $purpose]
}

lassign [spare::audit $block] count faults line
if {[llength $faults] > 0} {
  utl::error FLW 944 $line
}
utl::info FLW 945 "$line, [llength $skipped] grid sites fall on macro rows or the clock root"
