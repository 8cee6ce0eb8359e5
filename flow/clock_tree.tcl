# The tree is routed on M4 to M7, so its wires are estimated on M5 rather
# than at the platform's mean clock resistance, which is nearly three times
# as high.
set_wire_rc -clock -layer M5

# Each macro clock pin is driven by a gate of its own. The tree builder would
# balance those 32 gates as ordinary leaves, which puts the macro pins about
# 108 ps behind the registers that feed them and fails the macros' input hold.
# The gates are taken off here and hung on the register tree once it is built
# (macro_clocks.tcl).
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set gate "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "NULL"} {
      continue
    }
    set clock [$gate findITerm CLK]
    set clock_net [$clock getNet]
    if {$clock_net eq "NULL" || $clock_net ni $clock_nets} {
      utl::error FLW 883 "clock tree: gate [$gate getName] of [$inst getName] is not on a clock port net"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$clock_net getName]]
    $clock disconnect
  }
}
if {[llength $::macro_clock_pins] != 32} {
  utl::error FLW 881 "clock tree: [llength $::macro_clock_pins] macro clock gates taken off, 32 expected"
}
utl::info FLW 882 "clock tree: the 32 macro clock gates taken off the tree"
