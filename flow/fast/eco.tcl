source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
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
    utl::info FLW 971 [format "%s: %s setup %.1f ps, hold %.1f ps" $stage [$scene name] \
      [lindex $values 0] [lindex $values 2]]
  }
  close $report
  foreach scene [sta::scenes] {
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -endpoint_path_count 1 \
      -format end -digits 1 >> $path
  }
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -violators >> $path
}

proc worst_slack {side} {
  return [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $side}]]
}

# {name {master x y orient}} of every cell but the fillers
proc placed_cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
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

# timing of the routed layout, extracted
set spef $::env(RESULTS_DIR)/5_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
report_scenes 5_eco_routed

# slew and load of the nets that case analysis holds constant
proc rule_faults {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return $faults
}
set faults [rule_faults]
utl::info FLW 975 "5_eco_routed: $faults slew or load faults with test_mode and scan_en free"

# Functional end points below the margin get hold buffers and failing setup
# paths are sized, on the extracted layout. Scan shift keeps the flow's own
# repair. The clock tree and the macros stay as they are.
set margin $::env(FAST_ECO_HOLD_MARGIN)
set before [placed_cells]
if {[worst_slack min] * 1e12 >= $margin && [worst_slack max] >= 0 && $faults == 0} {
  utl::info FLW 972 "ECO: hold above $margin ps, setup met and no slew or load fault, no change"
} else {
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }

  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  if {$faults > 0} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -verbose
  if {[worst_slack max] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
  }
  set after [placed_cells]
  set changed {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
      lappend changed [$block findInst $name]
    }
  }
  place_only $changed
  global_route -end_incremental

  # Every net on a changed cell loses its wires and is routed again, with all
  # other nets held as special nets, since the router moves sound wires too.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Held wires on M1 to M3 across a new cell can shut in its pins, so the nets
  # that own them are routed again too, clock nets aside. Cells are binned by
  # row and by 5 um along it.
  set bin_width [expr {5 * [$block getDbUnitsPerMicron]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bins [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
      for {set column [expr {[$box xMin] / $bin_width}]} {$column <= [$box xMax] / $bin_width} {incr column} {
        dict lappend bins "$row,$column" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set blocking 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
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

  # the incremental global route takes the wires off nets whose pins it moved
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  utl::info FLW 973 "ECO: [llength $changed] cells added or resized, [dict size $nets] nets routed again, $blocking of them for wires across new cells"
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
    utl::error FLW 974 "ECO: nets are left unrouted"
  }

  # The route settings' obstructions are no part of the layout.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_eco_drc.rpt

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_scenes 5_eco_repaired
  utl::info FLW 975 "5_eco_repaired: [rule_faults] slew or load faults with test_mode and scan_en free"
}

file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
