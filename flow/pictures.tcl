foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Units by name, one highlight colour each.
set units {
  *u_frame_lock* *u_deskew* *u_overhead_gmp* *u_compactor*
  *u_gearbox* *u_transcoder* *u_lane_distributor* *u_ring_node*
}

# The heat map needs routes in this session, so the placement is routed
# again here with the flow's settings, for the picture only.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion

set block [ord::get_db_block]
set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "flow congestion" \
  $::env(REPORTS_DIR)/5_1_congestion.rpt]

proc draw {units overflow} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 800

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # units in colour, named at their centres
  set sums [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group 0
    foreach pattern $units {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
        set box [$inst getBBox]
        dict lappend sums $pattern [expr {([$box xMin] + [$box xMax]) / 2.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0}]
        break
      }
      incr group
    }
  }
  # Labels of neighbouring units are staggered so that they do not overlap.
  dict for {pattern points} $sums {
    set x 0.0
    set y 0.0
    foreach {px py} $points {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set shift [expr {([lsearch $units $pattern] % 3 - 1) * 12.0}]
    add_label -position [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu + $shift}]] \
      -color white -size 11 [string range [string trim $pattern *] 2 end]
  }
  save_image -width $width $::env(REPORTS_DIR)/placed.png

  # the grid above the rails
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width $width $::env(REPORTS_DIR)/grid.png

  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  if {$overflow ne "NULL"} {
    gui::select_marker_category $overflow
  }
  save_image -width $width $::env(REPORTS_DIR)/congestion.png
}

gui::show "draw [list $units] $overflow" false
