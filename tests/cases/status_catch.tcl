# The catch of the status layout wired wrong, written to STATUS_CASE_OUT as
# a DEF. STATUS_CASE=set moves its set pin onto the uninverted line reset,
# and STATUS_CASE=output adds a second gate on its output.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(STATUS_CASE_IN)

set block [ord::get_db_block]
set catch [$block findInst spare_43_dff_set_reset]
set bypass [$block findInst u_line_reset.u_bypass]
if {$catch eq "NULL" || $bypass eq "NULL"} {
  puts "fail status case: no catch or no u_line_reset.u_bypass"
  exit 1
}

proc move {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

switch $::env(STATUS_CASE) {
  set {
    set reset [[$bypass findITerm Y] getNet]
    move [$catch findITerm SETN] $reset
    puts "status case: [$catch getName]/SETN moved onto [$reset getName]"
  }
  output {
    set caught [[$catch findITerm QN] getNet]
    set gate ""
    foreach iterm [[$block findNet spare_43_low_0] getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        set gate $iterm
      }
    }
    if {$gate eq ""} {
      puts "fail status case: no design gate on spare_43_low_0"
      exit 1
    }
    move $gate $caught
    puts "status case: [[$gate getInst] getName]/[[$gate getMTerm] getName] moved onto [$caught getName]"
  }
  default {
    puts "fail status case: STATUS_CASE is neither set nor output"
    exit 1
  }
}

write_def $::env(STATUS_CASE_OUT)
