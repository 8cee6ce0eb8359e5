# The speed grade's layout with every spare cell removed, written to
# FAST_CASE_OUT as a DEF.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(FAST_CASE_IN)

set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $spares] == 0} {
  puts "fail spare case: no spare cells"
  exit 1
}
set nets {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# tie nets left with no pin go too
set emptied 0
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "spare case: [llength $spares] spare cells and $emptied tie nets removed"
write_def $::env(FAST_CASE_OUT)
