set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# ports of a bus, highest bit first
proc bus_msb_first {pattern} {
  set pairs {}
  foreach name [port_names $pattern] {
    lappend pairs [list [bit_of $name] $name]
  }
  set names {}
  foreach pair [lsort -integer -decreasing -index 0 $pairs] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc one_port {name} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 801 "pin plan: no port $name"
  }
  return $name
}

# pins spread evenly from start to end along an edge, alternating layers
proc place_row {names edge start end layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges [dict create \
    west [expr {[$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu)}] \
    south [expr {[$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu)}]]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge in {west east}} {
      set location [list [dict get $edges $edge] $along]
    } else {
      set location [list $along [dict get $edges $edge]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# west: instance 0 at the north end, rx_valid then bit 127 first
set west {}
foreach instance {0 1 2 3} {
  lappend west {*}[one_port "rx_valid\[$instance\]"]
  lappend west {*}[bus_msb_first "rx_data$instance\\\[*\\\]"]
}
place_row $west west [expr {$die_uy - 0.5}] [expr {$die_ly + 0.5}] {M4 M6}

# east: middle two thirds, slot 0 at the north end
set east {}
for {set slot 0} {$slot < 8} {incr slot} {
  if {$slot % 4 == 0} {
    lappend east {*}[one_port "pcs_valid\[[expr {$slot / 4}]\]"]
  }
  lappend east {*}[one_port "pcs_marker\[$slot\]"]
  for {set bit [expr {4 * $slot + 3}]} {$bit >= 4 * $slot} {incr bit -1} {
    lappend east {*}[one_port "pcs_lane\[$bit\]"]
  }
  for {set bit [expr {66 * $slot + 65}]} {$bit >= 66 * $slot} {incr bit -1} {
    lappend east {*}[one_port "pcs_block\[$bit\]"]
  }
}
place_row $east east [expr {$die_uy - $die_h / 6.0 - 0.5}] [expr {$die_ly + $die_h / 6.0 + 0.5}] {M4 M6}

# north: ring, clocks, resets and test control in the middle
set middle {}
lappend middle {*}[one_port ring_in_valid] {*}[one_port ring_in_header]
lappend middle {*}[bus_msb_first "ring_in_data\\\[*\\\]"]
lappend middle {*}[one_port line_rst_n] {*}[one_port line_clk]
lappend middle {*}[one_port test_mode] {*}[one_port scan_en]
lappend middle {*}[one_port "scan_in\[7\]"] {*}[one_port "scan_out\[7\]"]
lappend middle {*}[one_port ring_clk] {*}[one_port ring_rst_n]
lappend middle {*}[one_port ring_out_valid] {*}[one_port ring_out_header]
lappend middle {*}[bus_msb_first "ring_out_data\\\[*\\\]"]
set pitch 0.5
set half_span [expr {$pitch * ([llength $middle] - 1) / 2.0}]
set center [expr {$die_lx + $die_w / 2.0}]
place_row $middle north [expr {$center - $half_span}] [expr {$center + $half_span}] {M5}

# scan chains 0 to 6 are stitched in stripes from west to east
set chains 7
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [expr {$die_w / $chains}]
  set first [expr {$die_lx + ($chain + 0.25) * $stripe}]
  set last [expr {$die_lx + ($chain + 0.75) * $stripe}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] x [list $first $last] {
    if {abs($x - $center) < $half_span + 1.0} {
      set x [expr {$x < $center ? $center - $half_span - 1.0 : $center + $half_span + 1.0}]
    }
    place_pin -pin_name [one_port $name] -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 802 "pin plan leaves [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}
