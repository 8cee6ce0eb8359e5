source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set here [file dirname [info script]]
source $here/common.tcl
set block [ord::get_db_block]

proc report_scenes {stage} {
  set path $::env(REPORTS_DIR)/$stage.rpt
  set report [open $path w]
  puts $report "scene setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $report [format "%s %.1f %.1f %.1f %.1f" [$scene name] {*}$values]
    utl::info FLW 911 [format "%s: %s setup %.1f ps, hold %.1f ps" $stage [$scene name] \
      [lindex $values 0] [lindex $values 2]]
  }
  close $report
  foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $path
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $path
  }
  report_checks -path_delay max -scenes [lindex [sta::scenes] 0] -to [get_ports pcs_*] \
    -fields {slew capacitance fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

proc worst_slack {side} {
  return [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $side}]]
}

# Legalizes the given cells with every other cell locked where it stands.
proc place_only {insts} {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {inst status} $statuses {
    if {$inst ni $insts} {
      $inst setPlacementStatus $status
    }
  }
}

# modes and corners
set_mode func_eco
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# The port budgets count from the mean clock arrival, so the routed base is
# extracted before the constraints are read.
set spef $::env(RESULTS_DIR)/5_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
set_mode func_eco
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $::env(SHIFT_CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
report_scenes 5_eco_base

# The clock tree, its sinks and the macros stay as they are.
set base [eco::snapshot]
dict for {name pins} [dict get $base clock_nets] {
  [$block findNet $name] setDoNotTouch 1
}
dict for {name entry} [dict get $base clock_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# pins, then each output buffer to the rows nearest its pin
source $here/pins.tcl
remove_fillers
set core [$block getCoreArea]
set buffers {}
foreach name [eco::pcs_order] {
  set bterm [$block findBTerm $name]
  set buffer [eco::driver_of [$bterm getNet]]
  set box [$bterm getBBox]
  set x [expr {min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [$core yMin]
  lappend buffers $buffer
}
place_only $buffers
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes 5_eco_moved

# The repair sizes and buffers the long nets to the buffers with a fifth of
# the slew limit in hand, since their extracted slew came out up to 15%
# above the estimate from global routes (344 ps against 320 ps). Setup and
# hold are then mended, by sizing and buffering alone, only where they fail:
# on a design that meets timing the repair would still size and pad cells,
# and each of them counts against the ECO.
global_route -start_incremental
repair_design -slew_margin 20 -verbose
if {[worst_slack max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
}
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
lassign [eco::changes $base [eco::snapshot]] added resized moved
place_only [lmap name [concat $added $resized] {$block findInst $name}]
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes 5_eco_repaired

# Every net on a cell that was added, sized or moved, and every pcs_* net,
# loses its wires and is routed again.
lassign [eco::changes $base [eco::snapshot]] added resized moved
set nets [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [eco::pcs_order] {
  set net [[$block findBTerm $name] getNet]
  dict set nets [$net getName] $net
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Wires of other nets on M1 to M3 that cross a changed cell can shut in its
# pins, as held wires admit no access to them (an output buffer placed under
# four M2 wires had none). Those nets are routed again too, clock nets aside,
# which stay as they are. Cells are binned by row and by 5 um along it.
set bin_width [expr {5 * [$block getDbUnitsPerMicron]}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bins [dict create]
foreach name [concat $added $resized $moved] {
  set box [[$block findInst $name] getBBox]
  for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
    for {set column [expr {[$box xMin] / $bin_width}]} {$column <= [$box xMax] / $bin_width} {incr column} {
      dict lappend bins "$row,$column" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set blocking 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets [$net getName]] || [dict exists $base clock_nets [$net getName]]} {
    continue
  }
  $shapes begin $wire
  set crossing 0
  while {!$crossing && [$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 3} {
      continue
    }
    for {set row [expr {[$shape yMin] / $row_height}]} {!$crossing && $row <= [$shape yMax] / $row_height} {incr row} {
      for {set column [expr {[$shape xMin] / $bin_width}]} {!$crossing && $column <= [$shape xMax] / $bin_width} {incr column} {
        if {![dict exists $bins "$row,$column"]} {
          continue
        }
        foreach box [dict get $bins "$row,$column"] {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set crossing 1
            break
          }
        }
      }
    }
  }
  if {$crossing} {
    dict set nets [$net getName] $net
    incr blocking
  }
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 912 "routing [dict size $nets] nets again, $blocking of them for wires across changed cells"

# Only the nets that lost their wires are routed. Every other net is held
# as a special net while the router runs, since it moves sound wires, clock
# wires too, to make way for new ones. New wires that ran beside a clock wire
# at the least spacing added up to 9 ps to the lane distributor's clock, so
# obstructions one spacing wider than each clock wire on M4 and up keep them
# at twice the spacing, as the tree builder's rule does for the upper levels.
# The router counts the held wires inside these obstructions as violations,
# so the check that counts is the one after the obstructions are gone.
dict for {name pins} [dict get $base clock_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {[$shape isVia] || [$layer getRoutingLevel] < 4} {
      continue
    }
    set extra [$layer getSpacing]
    odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
      [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}
if {![$block designIsRouted 1]} {
  utl::error FLW 915 "ECO: nets are left unrouted"
}

# The obstructions, those of the route settings too, are no part of the layout.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS_DIR)/5_eco_drc.rpt

# timing of the routed ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_scenes 5_eco_routed

# counts against the base
set final [eco::snapshot]
lassign [eco::changes $base $final] added resized moved
set cells [dict get $base standard_cells]
set share [expr {100.0 * ([llength $added] + [llength $resized] + [llength $moved]) / $cells}]
set report [open $::env(REPORTS_DIR)/5_eco_changes.rpt w]
puts $report "figure value"
puts $report "standard_cells $cells"
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report [format "changed_pct %.2f" $share]
puts $report "clock_nets [dict size [dict get $final clock_nets]]"
puts $report "clock_cells [dict size [dict get $final clock_cells]]"
foreach {kind names} [list added $added resized $resized moved $moved] {
  foreach name $names {
    puts $report "$kind $name [dict get $final cells $name]"
  }
}
close $report

utl::info FLW 914 [format "ECO: %d cells added, %d resized, %d moved, %.2f%% of %d standard cells" \
  [llength $added] [llength $resized] [llength $moved] $share $cells]

write_sdc -mode func_eco $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
