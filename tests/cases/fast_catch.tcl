# The line reset catch wired wrong, written to FAST_CASE_OUT as a DEF.
# FAST_CASE=set moves its set pin onto the uninverted line reset, and
# FAST_CASE=output puts the gate in front of the synchronizer's second stage
# on its output as well. CHECK_CATCH names the catch's RTL instance.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
read_def $::env(FAST_CASE_IN)

set block [ord::get_db_block]

proc unique_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "fail fast case: $pattern matches [llength $found] flip-flops"
    exit 1
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

set catch [unique_flop "$::env(CHECK_CATCH)\$*"]
set bypass [$block findInst u_line_reset.u_bypass]
if {$bypass eq "NULL"} {
  puts "fail fast case: no u_line_reset.u_bypass"
  exit 1
}

switch $::env(FAST_CASE) {
  set {
    set reset [[$bypass findITerm Y] getNet]
    move [$catch findITerm SETN] $reset
    puts "fast case: [$catch getName]/SETN moved onto [$reset getName]"
  }
  output {
    set caught [[$catch findITerm QN] getNet]
    set last [unique_flop {u_ring_node.u_line_reset_sync.q$*}]
    set gate [driver_of [[$last findITerm D] getNet]]
    if {$gate eq "NULL" || [$gate findITerm CLK] ne "NULL"} {
      puts "fail fast case: no gate in front of [$last getName]"
      exit 1
    }
    set first [unique_flop {u_ring_node.u_line_reset_sync.meta$*}]
    set pin ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [[$first findITerm QN] getNet]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      puts "fail fast case: [$gate getName] takes no input from [$first getName]"
      exit 1
    }
    move $pin $caught
    puts "fast case: [$gate getName]/[[$pin getMTerm] getName] moved onto [$caught getName]"
  }
  default {
    puts "fail fast case: FAST_CASE is neither set nor output"
    exit 1
  }
}

write_def $::env(FAST_CASE_OUT)
