# The tree is routed on M4 to M7, so its wires are estimated on M5 rather
# than at the platform's mean clock resistance, which is nearly three times
# as high.
set_wire_rc -clock -layer M5

# The tree builder would put the 32 macro clock pins on a tree of their own,
# balanced apart from the registers. They are taken off here and hung on the
# register tree once it is built (macro_clocks.tcl).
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
    if {$net eq "NULL" || $net ni $clock_nets} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 32} {
  utl::error FLW 881 "clock tree: [llength $::macro_clock_pins] macro clock pins taken off, 32 expected"
}
utl::info FLW 882 "clock tree: 32 macro clock pins taken off the tree"
