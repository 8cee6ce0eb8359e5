# CHECK_DEF names the placed DEF and CHECK_CONFIG the flow settings.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  puts "[expr {$ok ? "pass" : "fail"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# settings, from the simple assignments of the flow configuration
# A file that includes another beside it, as the speed grade's does, reads
# that one first at the place of the include.
set settings [dict create]
proc read_settings {path} {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$} $line -> name]} {
      read_settings [file join [file dirname $path] $name]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
  close $config
}
read_settings $::env(CHECK_CONFIG)
proc setting {name} {
  if {![dict exists $::settings $name]} {
    result settings 0 "$name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
result die [expr {$aspect >= 1.35 && $aspect <= 1.45}] \
  [format "%.3f x %.3f um, %.2f to 1" $die_w $die_h $aspect]
set die_setting [setting DIE_AREA]
set same_die [expr {[llength $die_setting] == 4 &&
  abs([lindex $die_setting 2] - $die_w) < 0.01 && abs([lindex $die_setting 3] - $die_h) < 0.01}]
result die_setting $same_die "DIE_AREA $die_setting"
result max_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "[setting MAX_ROUTING_LAYER]"
result min_routing_layer [expr {[setting MIN_ROUTING_LAYER] in {M1 M2}}] "[setting MIN_ROUTING_LAYER]"
result threads [expr {[setting NUM_CORES] eq "8"}] "NUM_CORES [setting NUM_CORES]"

# macros: two rows of four facing pairs, upright, fixed
proc same_half_other_bank {first second} {
  set pattern {\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\].*g_half\\?\[(\d+)\\?\]}
  if {![regexp $pattern $first -> instance_a bank_a half_a] || ![regexp $pattern $second -> instance_b bank_b half_b]} {
    return 0
  }
  return [expr {$instance_a == $instance_b && $half_a == $half_b && $bank_a != $bank_b}]
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros"
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach macro $macros {
  set name [$macro getName]
  regexp {\[(\d+)\\?\]} $name -> instance
  set north [expr {[[$macro getBBox] yMin] > $middle_y}]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend wrong "$name turned [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ne "FIRM"} {
    lappend wrong "$name not fixed"
  }
  if {$north != ($instance < 2)} {
    lappend wrong "$name of instance $instance in the wrong row"
  }
  if {[um [expr {[[$macro getBBox] xMin] - [$core xMin]}]] < 20.0} {
    lappend wrong "$name in the west strip"
  }
  if {[$macro getOrient] eq "MY"} {
    set right ""
    set gap 1e9
    foreach other $macros {
      set distance [expr {[[$other getBBox] xMin] - [[$macro getBBox] xMax]}]
      if {[[$other getBBox] yMin] == [[$macro getBBox] yMin] && $distance >= 0 && $distance < $gap} {
        set gap $distance
        set right $other
      }
    }
    if {$right eq "" || [$right getOrient] ne "R0" || [um $gap] < 2 * $halo_x + 1.0} {
      lappend wrong "$name has no facing macro across a pin channel"
    } elseif {![same_half_other_bank $name [$right getName]]} {
      lappend wrong "$name faces [$right getName], not the other bank of its half"
    }
  }
}
result macro_rows [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 3] : "north 0 and 1, south 2 and 3, facing pairs"}]

# keep-outs: no cell and no row within the halo of a macro
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
proc in_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      return 1
    }
  }
  return 0
}
set inside 0
foreach cell $cells {
  incr inside [in_keepout [$cell getBBox]]
}
foreach row [$block getRows] {
  incr inside [in_keepout [$row getBBox]]
}
result halos [expr {$inside == 0}] "$inside cells or rows within $halo_x x $halo_y um of a macro"

# utilization of the rows; the flow's own buffers are left out of the first
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
set netlist_area 0.0
set placed_area 0.0
foreach cell $cells {
  set area [expr {[um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {![regexp {^(rebuffer|input|output|load_slew|wire|split|max_cap|max_length|clone|gain)\d+$} [$cell getName]]} {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set netlist_util [expr {$netlist_area / $row_area}]
set placed_util [expr {$placed_area / $row_area}]
result utilization [expr {$netlist_util >= 0.45 && $netlist_util <= 0.51}] \
  [format "netlist cells %.1f%% of %.0f um2 of rows" [expr {100 * $netlist_util}] $row_area]
result placed_utilization [expr {$placed_util <= 0.60}] \
  [format "all cells %.1f%% after repair" [expr {100 * $placed_util}]]

# taps: every row has one, and no point of a row lies over 30 um from one
set taps [dict create]
foreach cell $cells {
  if {[string match TAPCELL* [[$cell getMaster] getName]]} {
    set box [$cell getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
  set xs [lmap x $xs {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
  if {[llength $xs] == 0} {
    incr far_rows
    continue
  }
  set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set reach [expr {max($reach, ($b - $a) / 2)}]
  }
  if {[um $reach] > 30.0} {
    incr far_rows
  }
}
result taps [expr {$far_rows == 0}] "$far_rows of [llength [$block getRows]] rows reach over 30 um from a tap"

# pins by side and order
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The chip's revision has the pcs_* pins on the east half of the south
# edge, slot 0 at the west end, which its settings name as PCS_PIN_SIDE.
set pcs_side [expr {[dict exists $settings PCS_PIN_SIDE] ? [dict get $settings PCS_PIN_SIDE] : "east"}]
set misplaced {}
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_center $name] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {[string match rx_* $name]} {
    set expected west
  } elseif {[string match pcs_* $name] && $pcs_side eq "south"} {
    set expected south
    if {$x < $die_mid_x - $::dbu} {
      lappend misplaced "$name outside the east half"
    }
  } elseif {[string match pcs_* $name]} {
    set expected east
    if {$y < [$die yMin] + [$die dy] / 6 - $::dbu || $y > [$die yMax] - [$die dy] / 6 + $::dbu} {
      lappend misplaced "$name outside the middle two thirds"
    }
  } else {
    set expected north
    if {$name in {line_clk ring_clk line_rst_n ring_rst_n} && abs($x - $die_mid_x) > [$die dx] / 6} {
      lappend misplaced "$name away from the middle"
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on the $side side"
  }
  foreach layer [lmap bpin [$bterm getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}] {
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      lappend misplaced "$name on $layer"
    }
  }
}
set order_ok 1
for {set instance 0} {$instance < 3} {incr instance} {
  set next [expr {$instance + 1}]
  if {[lindex [pin_center "rx_data$instance\[0\]"] 1] <= [lindex [pin_center "rx_data$next\[127\]"] 1]} {
    set order_ok 0
  }
}
if {[lindex [pin_center "rx_data0\[127\]"] 1] <= [lindex [pin_center "rx_data0\[0\]"] 1]} {
  set order_ok 0
}
if {$pcs_side eq "south"} {
  if {[lindex [pin_center "pcs_block\[0\]"] 0] >= [lindex [pin_center "pcs_block\[527\]"] 0]} {
    set order_ok 0
  }
  set plan "west rx, south pcs on the east half, north ring, clocks and test"
} else {
  if {[lindex [pin_center "pcs_block\[0\]"] 1] <= [lindex [pin_center "pcs_block\[527\]"] 1]} {
    set order_ok 0
  }
  set plan "west rx, east pcs in the middle, north ring, clocks and test"
}
if {!$order_ok} {
  lappend misplaced "bus order: instance 0 north with bit 127 first, pcs slot 0 first"
}
result pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : $plan}]

# supply layers: M5 only over the macro rows, signal layers untouched above M7
set stray {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      # pads of the via stacks are short; straps run on
      if {max([$sbox getDX], [$sbox getDY]) < 2 * $dbu} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M1 M2 M5 M7 M8 M9}} {
        lappend stray "$net strap on $layer"
      } elseif {$layer eq "M5" && ![in_keepout $sbox]} {
        lappend stray "$net M5 strap off the macro rows"
      }
    }
  }
}
set high 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high
    }
  }
}
result supply_layers [expr {[llength $stray] == 0 && $high == 0}] \
  [expr {[llength $stray] ? [lrange [lsort -unique $stray] 0 3] : "rails M1 M2, risers M7, mesh M8 M9, M5 over macros only; no signal above M7"}]

# scan: eight chains from scan_in to scan_out, stitched through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc ends_of {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend ends {*}[ends_of [$pin getNet]]
        }
      }
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  return $ends
}
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    } else {
      return ""
    }
  }
  return ""
}
proc crossing_stage {flop} {
  set own [source_of [$flop findITerm CLK]]
  set frontier [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        if {[source_of $clock] ne $own} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return 0
}

# spare cells: fixed, tied and out of the chains, so left out of the counts
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
lassign [spare::audit $block] spare_count spare_faults spare_line
result spares [expr {$spare_count > 0 && [llength $spare_faults] == 0}] $spare_line

# A listed catch flop is out of the chains by design. Any other listed flop
# must be a scan flop like the rest of the design.
set scan_flops 0
set plain_flops 0
set wrong_enable 0
set catches {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[spare::is_spare $cell]} {
    continue
  }
  set role [spare::role [$cell getName]]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[source_of [$cell findITerm SE]] ne "scan_en"} {
      incr wrong_enable
    }
  } elseif {$role eq "catch" && [regexp {^DFF} $master]} {
    lappend catches [$cell getName]
  } elseif {[string match DFFHQN* $master] || ($role ne "" && [regexp {^DFF} $master])} {
    incr plain_flops
  }
}
set detail "$scan_flops scan flops, $plain_flops plain ones left, $wrong_enable scan enables off scan_en"
if {[llength $catches] > 0} {
  append detail ", listed non-scan catch [join $catches {, }]"
}
result scan_swap [expr {$plain_flops == 0 && $wrong_enable == 0}] $detail

set chained 0
set wire 0
set lengths {}
set faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain == 7 ? "ring_clk" : "line_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach end [ends_of $net] {
      if {[string match *dbBTerm* $end]} {
        if {[$end getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$end getMTerm] getName] eq "SI"} {
        set next [$end getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    incr length
    if {$last ne ""} {
      set wire [expr {$wire + abs([[$next getBBox] xMin] - [[$last getBBox] xMin]) +
        abs([[$next getBBox] yMin] - [[$last getBBox] yMin])}]
    }
    set last $next
    if {[source_of [$next findITerm CLK]] ne $expected} {
      lappend faults "chain $chain holds [$next getName] off $expected"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [crossing_stage $last]} {
    lappend faults "chain $chain ends on the crossing stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set line_lengths [lrange $lengths 0 6]
set spread [expr {double([tcl::mathfunc::max {*}$line_lengths]) / max(1, [tcl::mathfunc::min {*}$line_lengths])}]
if {$spread > 1.05} {
  lappend faults [format "line chains differ by %.0f%%" [expr {100 * ($spread - 1)}]]
}
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
result scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lrange $faults 0 3] :
    "lengths $lengths, [format %.0f [um $wire]] um from flop to flop"}]

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures checks failed"
if {$failures} {
  exit 1
}
