# Every signal pin takes the shape and place that it has in the routed ECO
# revision, by name, so that the chip sees the same pins at the new speed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $::env(FAST_PIN_LIST)]
set placed 0
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "pin copy: no port $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 952 "pin copy: no layer $layer_name for $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  incr placed
}
close $file

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 953 "pin copy leaves [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}
utl::info FLW 954 "pin copy: $placed pins from [file tail $::env(FAST_PIN_LIST)]"
