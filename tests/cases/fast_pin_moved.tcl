# The speed grade's routed database with the pin FAST_CASE_PIN moved by one
# track of its layer along its edge, written as a snapshot with pin shapes
# to SNAPSHOT_OUT.
read_db $::env(SNAPSHOT_DB)
source [file join [file dirname [info script]] .. .. eco common.tcl]

set block [ord::get_db_block]
set bterm [$block findBTerm $::env(FAST_CASE_PIN)]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
  puts "fail pin case: no placed pin $::env(FAST_CASE_PIN)"
  exit 1
}

# pins on the north and south edges move east, the others north
set die [$block getDieArea]
set shapes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$bpin getPlacementStatus] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [lindex $shapes 0] status layer x0 y0 x1 y1
set pitch [$layer getPitch]
if {$y0 <= [$die yMin] || $y1 >= [$die yMax]} {
  set dx $pitch
  set dy 0
} else {
  set dx 0
  set dy $pitch
}

foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
foreach shape $shapes {
  lassign $shape status layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  $bpin setPlacementStatus $status
}
puts "pin case: $::env(FAST_CASE_PIN) moved by [expr {$dx + $dy}] dbu on [$layer getName]"

set ::env(SNAPSHOT_PIN_SHAPES) 1
eco::write_snapshot [eco::snapshot] $::env(SNAPSHOT_OUT)
