set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(SPARE_REACH_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# The clusters by the planned change, each with the cells it serves. The
# status word is line_in_reset, stale, shadow_run and shadow_running, so its
# registers are the age counter behind stale, the two shadow bits (201 and
# 202) and the four low bits of the read register that take the word.
set targets {
  42 ring_node_sync   {^u_ring_node\.u_line_reset_sync\.}
  43 ring_node_status {^u_ring_node\.(snapshot_age\[\d+\]|shadow\[20[12]\]|read_value\[[0-3]\])\$}
  44 line_reset       {^u_line_reset\.}
  45 ring_reset       {^u_ring_reset\.}
}

# spares, registers and target cells
set flop_kinds {dff_0 dff_1 dff_set_reset scan_dff}
set kinds [dict create]
set clusters [dict create]
set spare_flops {}
set registers {}
set target_cells [dict create]
set clocked [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  lassign [centre $inst] x y

  if {[regexp {^spare_(\d+)_(\w+)$} $name -> cluster kind]} {
    dict incr kinds $kind
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$kind in $flop_kinds} {
      lappend spare_flops [list $x $y $name]
    }
    continue
  }

  foreach {cluster purpose pattern} $targets {
    if {[regexp $pattern $name]} {
      dict lappend target_cells $purpose [list $x $y $name]
    }
  }

  set master_name [$master getName]
  if {![dict exists $clocked $master_name]} {
    dict set clocked $master_name [expr {[$master findMTerm CLK] ne "NULL"
      && ![$master isBlock] && ![string match ICG* $master_name]}]
  }
  if {[dict get $clocked $master_name]} {
    if {![regexp {^(g_instance\[\d+\][./]u_\w+|u_\w+)} $name -> unit]} {
      set unit top
    }
    lappend registers [list $x $y $name $unit]
  }
}

set spare_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts "spares: $spare_count cells in [dict size $clusters] clusters, [llength $spare_flops] flip-flops\
  ([join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] ", "])"
if {[llength $spare_flops] == 0 || [llength $registers] == 0} {
  puts "fail: [llength $spare_flops] spare flip-flops and [llength $registers] registers\
    in $::env(SPARE_REACH_DEF)"
  exit 1
}

# spare flops binned on a 10 um grid
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach flop $spare_flops {
  lassign $flop x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $flop
}
set die [$block getDieArea]
set reach [expr {max([$die dx], [$die dy]) / $bin + 1}]

# Rings of bins are searched outward from the register's own. Any flop in
# ring r + 1 is more than r bins away, so the search stops once the best
# distance is within r bins.
proc nearest_flop {x y} {
  upvar #0 bins bins bin bin reach reach
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set best -1
  set nearest {}
  for {set ring 0} {$ring <= $reach} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j [expr {max($step, 1)}]} {
        if {![dict exists $bins "$i $j"]} {
          continue
        }
        foreach flop [dict get $bins "$i $j"] {
          lassign $flop fx fy name
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $name
          }
        }
      }
    }
    if {$best >= 0 && $best <= $ring * $bin} {
      break
    }
  }
  return [list $best $nearest]
}

# worst reach by unit
set units [dict create]
foreach register $registers {
  lassign $register x y name unit
  lassign [nearest_flop $x $y] distance flop
  foreach key [list $unit all] {
    if {![dict exists $units $key]} {
      dict set units $key [list 0 -1 {} {}]
    }
    lassign [dict get $units $key] count worst worst_register worst_flop
    incr count
    if {$distance > $worst} {
      set worst $distance
      set worst_register $name
      set worst_flop $flop
    }
    dict set units $key [list $count $worst $worst_register $worst_flop]
  }
}

set layout "%-28s %9s %9s  %-22s %s"
puts ""
puts [format $layout unit registers worst_um nearest_spare register]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] all]] all] {
  lassign [dict get $units $unit] count worst worst_register worst_flop
  puts [format $layout $unit $count [microns $worst] $worst_flop $worst_register]
}

# fix clusters against the cells they serve
set purposes [lmap {cluster purpose pattern} $targets {set purpose}]
puts ""
puts "distance in um from each fix cluster's centre to the nearest cell served:"
puts [format "%-10s %-17s [join [lrepeat [llength $purposes] %17s]]" cluster purpose {*}$purposes]
set closest {}
foreach {cluster purpose pattern} $targets {
  set label [format spare_%02d $cluster]
  if {![dict exists $clusters $cluster]} {
    puts [format "%-10s %-17s absent" $label $purpose]
    continue
  }
  lassign [dict get $clusters $cluster] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set row {}
  foreach other $purposes {
    set best -1
    set nearest {}
    if {[dict exists $target_cells $other]} {
      foreach cell [dict get $target_cells $other] {
        lassign $cell x y name
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $name
        }
      }
    }
    if {$best < 0} {
      lappend row none
    } else {
      lappend row [microns $best]
    }
    if {$other eq $purpose} {
      lappend closest "$label $purpose: [microns $best] um to $nearest"
    }
  }
  puts [format "%-10s %-17s [join [lrepeat [llength $purposes] %17s]]" $label $purpose {*}$row]
}
puts ""
puts "nearest cell of each cluster's own purpose:"
foreach line $closest {
  puts "  $line"
}
if {[dict exists $target_cells ring_node_status]} {
  set names [lmap cell [dict get $target_cells ring_node_status] {lindex $cell 2}]
  puts "status registers taken: [join [lsort -dictionary $names] {, }]"
}
