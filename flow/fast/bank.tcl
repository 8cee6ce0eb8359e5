namespace eval bank {
  variable group_name pcs_bank

  # cells between each pcs_* pin and its register, the register included
  proc members {} {
    set block [ord::get_db_block]
    set cells {}
    set registers 0
    foreach bterm [$block getBTerms] {
      if {![string match pcs_* [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          utl::error FLW 961 "output bank: no driver on [$net getName]"
        }
        if {$driver ni $cells} {
          lappend cells $driver
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          incr registers
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
          utl::error FLW 962 "output bank: [$driver getName] ($master) between [$bterm getName] and its register"
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    return [list $cells $registers]
  }

  # The bank lies south of the first row of feed points, from the south
  # macro row's halo to the east end of the core.
  proc box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_east [tcl::mathfunc::max {*}[lmap inst [bank::macros] {[$inst getBBox] xMax}]]
    set x_min [expr {$row_east + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set y_max [expr {round($::env(FAST_BANK_TOP) * $dbu)}]
    return [list $x_min [$core yMin] [$core xMax] $y_max]
  }

  # the southmost macro row
  proc macros {} {
    set lowest {}
    set lowest_y {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set y [[$inst getBBox] yMin]
      if {$lowest_y eq "" || $y < $lowest_y} {
        set lowest [list $inst]
        set lowest_y $y
      } elseif {$y == $lowest_y} {
        lappend lowest $inst
      }
    }
    return $lowest
  }

  proc create {} {
    variable group_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [bank::box] x_min y_min x_max y_max
    set region [odb::dbRegion_create $block $group_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $group_name]
    lassign [bank::members] cells registers
    foreach inst $cells {
      $group addInst $inst
    }
    utl::info FLW 963 [format "output bank: %d cells, %d registers, in %.2f %.2f %.2f %.2f um" \
      [llength $cells] $registers {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {double($value) / $dbu}}]]
  }

  # cells that the flow put on the output paths since the bank was made
  proc join {} {
    variable group_name
    set group [[ord::get_db_block] findGroup $group_name]
    if {$group eq "NULL"} {
      utl::error FLW 964 "output bank: no group $group_name"
    }
    lassign [bank::members] cells registers
    set added 0
    foreach inst $cells {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
    utl::info FLW 965 "output bank: $added cells joined, [llength $cells] on the output paths"
  }
}
