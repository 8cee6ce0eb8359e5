set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set west_strip 25.0
set channel 5.8

# The backs of neighbouring pairs are kept 0.1 um apart, because the macros'
# M1 to M3 obstructions reach their edges and need 18 nm of space. The snap
# to the tracks alone left 8 nm.
set back_gap 0.1

# buffers of FlexO instances, four macros each
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> instance] && ![regexp {(\d+)} $name -> instance]} {
    utl::error FLW 811 "macro plan: no instance number in $name"
  }
  dict lappend groups $instance $inst
}
foreach instance {0 1 2 3} {
  if {![dict exists $groups $instance] || [llength [dict get $groups $instance]] != 4} {
    utl::error FLW 812 "macro plan: instance $instance needs exactly four macros"
  }
}
if {[dict size $groups] != 4} {
  utl::error FLW 813 "macro plan: macros of [dict size $groups] instances found, 4 expected"
}

# Origins go up to the M4 and M5 track grids so that every pin on the edge
# lands on a track. Mirrored macros keep their pins on the right edge.
proc snap {value pitch offset} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

proc place_row {groups instances x y channel back_gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach instance $instances {
    # the two depth banks of one bit half face each other, so that they
    # share the half's write data and read mux in their channel
    set named {}
    foreach inst [dict get $groups $instance] {
      if {![regexp {g_bank\\?\[(\d+)\\?\].*g_half\\?\[(\d+)\\?\]} [$inst getName] -> bank half]} {
        utl::error FLW 814 "macro plan: no bank and half in [$inst getName]"
      }
      lappend named [list "$half.$bank" $inst]
    }
    set macros {}
    foreach pair [lsort -dictionary -index 0 $named] {
      lappend macros [lindex $pair 1]
    }
    foreach {left right} $macros {
      set width [expr {[[$left getMaster] getWidth] / double($dbu)}]
      set x_left [snap $x 0.048 [expr {fmod(fmod(0.024 - $width, 0.048) + 0.048, 0.048)}]]
      place_macro -macro_name [$left getName] -location [list $x_left $y] -orientation MY -exact
      set x_right [snap [expr {$x_left + $width + $channel}] 0.048 0.0]
      place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0 -exact
      set x [expr {$x_right + $width + $back_gap}]
    }
  }
}

set height [expr {[[[lindex [dict get $groups 0] 0] getMaster] getHeight] / double($dbu)}]
set north_y [expr {floor(($core_uy - $height) / 0.048 + 1e-6) * 0.048}]
set south_y [expr {ceil($core_ly / 0.048 - 1e-6) * 0.048}]
set row_x [expr {$core_lx + $west_strip}]
place_row $groups {0 1} $row_x $north_y $channel $back_gap
place_row $groups {2 3} $row_x $south_y $channel $back_gap

foreach instance {0 1 2 3} {
  foreach inst [dict get $groups $instance] {
    $inst setPlacementStatus FIRM
  }
}
