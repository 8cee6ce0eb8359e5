foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

proc draw {} {
  set width 1000

  # signal routing, with the supply mesh hidden
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $::env(REPORTS_DIR)/routed.png

  # clock nets alone, over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $::env(REPORTS_DIR)/routed_clock.png

  # spare clusters over the placed cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -width $width $::env(REPORTS_DIR)/routed_spares.png
}

gui::show draw false
