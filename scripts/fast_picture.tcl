foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the output bank's cells, and the nets from them to the pcs_* pins
set block [ord::get_db_block]
set group [$block findGroup pcs_bank]
if {$group eq "NULL"} {
  error "picture: no group pcs_bank in the DEF"
}
set cells [lmap inst [$group getInsts] {$inst getName}]
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match pcs_* [$bterm getName]]} {
    lappend nets [[$bterm getNet] getName]
  }
}
puts "picture: [llength $cells] cells of the output bank, [llength $nets] pcs_* nets"

proc draw {} {
  global cells nets

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $cells {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections
  save_image -width 1000 $::env(REPORTS_DIR)/output_bank.png

  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  save_image -area {85 0 184 40} -width 1000 $::env(REPORTS_DIR)/output_bank_close.png
}

gui::show draw false
