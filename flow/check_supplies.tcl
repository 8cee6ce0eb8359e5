global_connect

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        utl::warn FLW 851 "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 0} {
  utl::error FLW 852 "supply: $open supply pins unconnected"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    utl::error FLW 853 "supply: no net $net"
  }
  if {$unplaced == 0} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
utl::info FLW 854 "supply: every supply pin connected, VDD and VSS grids whole"
