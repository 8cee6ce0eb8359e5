# The speed grade's layout with the clock pin of the first clock gate that
# drives a macro left open, written to FAST_CASE_OUT as a DEF.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(FAST_CASE_IN)

set block [ord::get_db_block]
set gate ""
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
foreach inst [lsort -dictionary $macros] {
  foreach iterm [[$block findInst $inst] getITerms] {
    set net [$iterm getNet]
    if {$gate ne "" || $net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
        set pin "$inst/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$gate eq ""} {
  puts "fail macro case: no clock gate drives a macro"
  exit 1
}
set clock [$gate findITerm CLK]
puts "macro case: [$gate getName]/CLK, which drives $pin, taken off [[$clock getNet] getName]"
$gate setDoNotTouch 0
[$clock getNet] setDoNotTouch 0
$clock disconnect
write_def $::env(FAST_CASE_OUT)
