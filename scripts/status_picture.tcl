foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# nets on the spare cells in use, with the cells themselves
set block [ord::get_db_block]
set cells {}
set list [open $::env(STATUS_SPARES)]
foreach line [split [read $list] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend cells [lindex $line 0]
  }
}
close $list
set nets {}
foreach name $cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}

proc draw {} {
  global cells nets

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  foreach name $cells {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections
  save_image -area {44 66 80 92} -width 1000 $::env(REPORTS_DIR)/status_change.png
}

gui::show draw false
