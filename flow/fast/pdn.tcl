# The grid of the base, and one more M7 riser at each end of the macro rows.
#
# The core grid's M7 risers stop at the macro rows' halos. At the east end
# the nearest full-height VDD riser stands 10.4 um east of the halo, and at
# the west end the nearest full-height VSS riser 10.5 um west of it, so the
# cells beside the rows' ends reach them over the M1 and M2 rails alone. In
# the first layouts of the grade the worst drop of each rail lay there. Each
# end gets a riser of the rail it lacks, just outside the halo, for the whole
# height of the core. The east riser crosses the south edge's pins on M7, so
# it stands in the first gap between them that holds it with the space the
# existing risers keep from them.
source [file dirname [info script]]/../pdn.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]

set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu) - $::env(MACRO_ROWS_HALO_X)}]
  set ux [expr {[$box xMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
  if {$west eq "" || $lx < $west} {
    set west $lx
  }
  if {$east eq "" || $ux > $east} {
    set east $ux
  }
}
if {$west eq ""} {
  utl::error FLW 981 "row-end risers: no macros placed"
}

# M7 pins from the pin list, as {x_min x_max} in um
set riser_width 0.16
set pin_space 0.036
set halo_space 0.2
set pins {}
set file [open $::env(FAST_PIN_LIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*#} $line] || [llength $line] != 6} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  if {$layer eq "M7"} {
    lappend pins [list [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
  }
}
close $file
set pins [lsort -real -index 0 $pins]

# left edge of the first place at or beyond x (searching in the given
# direction) where the riser keeps its space from every M7 pin
proc riser_edge {x direction pins width space} {
  for {set step 0} {$step < 2000} {incr step} {
    set left [expr {$direction > 0 ? $x + $step * 0.004 : $x - $width - $step * 0.004}]
    set right [expr {$left + $width}]
    set clear 1
    foreach pin $pins {
      lassign $pin p0 p1
      if {$p0 < $right + $space && $p1 > $left - $space} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $left
    }
  }
  utl::error FLW 982 "row-end risers: no gap between the M7 pins near $x um"
}

proc snap4 {value} {
  return [expr {round($value / 0.004) * 0.004}]
}

set east_left [snap4 [riser_edge [expr {$east + $halo_space}] 1 $pins $riser_width $pin_space]]
set west_left [snap4 [riser_edge [expr {$west - $halo_space}] -1 $pins $riser_width $pin_space]]

# a stripe's offset gives its centre, from the core's west edge
add_pdn_stripe -grid core -layer M7 -width $riser_width -nets VDD -number_of_straps 1 \
  -pitch 10.8 -offset [expr {$east_left + $riser_width / 2 - $core_lx}]
add_pdn_stripe -grid core -layer M7 -width $riser_width -nets VSS -number_of_straps 1 \
  -pitch 10.8 -offset [expr {$west_left + $riser_width / 2 - $core_lx}]
utl::info FLW 983 [format "row-end risers: VDD on M7 from x = %.3f um, VSS from x = %.3f um" \
  $east_left $west_left]
