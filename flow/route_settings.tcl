set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Vias are barred from the macros' pin strips, from the pin edge to the M4
# obstruction, so that every pin is entered along its M4 track. A V4 pad is
# longer than the pin and would come within 13 nm of the supply rectangles
# that stand 24 nm behind it.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V4]
set strips {}

# strips already in the database
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $cut_layer} {
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set depth 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set depth [$box xMin]
    }
  }
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm getBBox
  }]
  set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
  if {$x0 == [[$inst getBBox] xMin]} {
    set strip [list $x0 $y0 [expr {$x0 + $depth}] $y1]
  } else {
    set strip [list [expr {$x1 - $depth}] $y0 $x1 $y1]
  }
  if {$strip ni $strips} {
    odb::dbObstruction_create $block $cut_layer {*}$strip
    lappend strips $strip
  }
}
