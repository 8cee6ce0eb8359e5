source [file dirname [info script]]/common.tcl
set base [eco::read_snapshot $::env(CHECK_BASE)]
set eco [eco::read_snapshot $::env(CHECK_ECO)]
set failures 0

proc verdict {name problems detail} {
  if {[llength $problems] == 0} {
    puts "pass $name: $detail"
    return 0
  }
  puts "fail $name: [llength $problems] problems, first [lrange $problems 0 4]"
  return 1
}

# pcs_* pins on the east half of the south edge, in slot order from the west
lassign [dict get $eco die] die_lx die_ly die_ux die_uy
set middle [expr {($die_lx + $die_ux) / 2}]
set problems {}
set last -1
foreach name [eco::pcs_order] {
  if {![dict exists $eco pins $name]} {
    lappend problems "$name missing"
    continue
  }
  lassign [dict get $eco pins $name] layer x y
  if {$y > $die_ly + 0.1 || $x < $middle || $layer ni {M5 M7}} {
    lappend problems "$name at $x $y on $layer"
  } elseif {$x <= $last} {
    lappend problems "$name out of order at $x"
  }
  set last $x
}
incr failures [verdict pcs_pins $problems "[llength [eco::pcs_order]] pins in slot order on the south edge"]

# every other pin where it was
# A layout made anew under the base's pins (CHECK_PINS=all) must keep the
# pcs_* pins as well, with no pin added and, where both snapshots hold
# them, every pin shape the same.
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) eq "all"} {
  set problems {}
  dict for {name entry} [dict get $base pins] {
    if {![dict exists $eco pins $name] || [dict get $eco pins $name] ne $entry} {
      lappend problems $name
    }
  }
  dict for {name entry} [dict get $eco pins] {
    if {![dict exists $base pins $name]} {
      lappend problems "$name added"
    }
  }
  incr failures [verdict all_pins $problems "[dict size [dict get $base pins]] pins unchanged"]

  if {[dict exists $base pin_shapes] && [dict exists $eco pin_shapes]} {
    set problems {}
    set shapes 0
    dict for {name entry} [dict get $base pin_shapes] {
      incr shapes [llength $entry]
      if {![dict exists $eco pin_shapes $name] || [dict get $eco pin_shapes $name] ne $entry} {
        lappend problems $name
      }
    }
    incr failures [verdict pin_shapes $problems "$shapes shapes of [dict size [dict get $base pin_shapes]] pins unchanged"]
  } else {
    incr failures [verdict pin_shapes {"a snapshot without pin shapes"} ""]
  }
} else {
  set problems {}
  dict for {name entry} [dict get $base pins] {
    if {![string match pcs_* $name] && (![dict exists $eco pins $name] || [dict get $eco pins $name] ne $entry)} {
      lappend problems $name
    }
  }
  incr failures [verdict other_pins $problems "[expr {[dict size [dict get $base pins]] - [llength [eco::pcs_order]]}] pins unchanged"]
}

# macros where they were
set problems {}
foreach name [dict get $base macros] {
  if {![dict exists $eco cells $name] || [dict get $eco cells $name] ne [dict get $base cells $name]} {
    lappend problems $name
  }
}
incr failures [verdict macros $problems "[llength [dict get $base macros]] macros unchanged"]

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
