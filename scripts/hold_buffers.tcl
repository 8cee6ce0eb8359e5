# database
if {[ord::get_db_block] eq "NULL"} {
  if {[info exists ::env(HOLD_DB)]} {
    read_db $::env(HOLD_DB)
  } else {
    set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final.odb"}]
    read_db $::env(RESULTS_DIR)/$stage
  }
}
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^(shift_)?hold[0-9]+$}}]
set keep_index [expr {[info exists ::env(HOLD_KEEP_INDEX)] && $::env(HOLD_KEEP_INDEX)}]

proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" || [$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc passes_through {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# group of a name
proc group_of {name} {
  set name [string map {\\ ""} $name]
  set name [regsub {\$.*$} $name ""]
  if {![regexp {^(.*)\.([^.]+)$} $name -> unit base]} {
    set unit top
    set base $name
  }
  set base [regsub -all {\[[0-9]+\]} $base ""]
  if {[regexp {^_[0-9]+_$} $base]} {
    set base _N_
  }
  if {!$::keep_index} {
    set unit [regsub -all {\[[0-9]+\]} $unit {[*]}]
  }
  return "$unit $base"
}

# endpoints through buffers and inverters
proc endpoints {inst} {
  set found {}
  set nets [outputs $inst]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list "[group_of [$load getName]] macro" [$load getName]/$pin [regsub {\[[0-9]+\]$} $pin ""]]
      } elseif {[sequential $master]} {
        lappend found [list [group_of [$load getName]] [$load getName]/$pin $pin]
      } elseif {[passes_through $master]} {
        lappend nets {*}[outputs $load]
      } else {
        lappend found [list "[group_of [$load getName]] gate" [$load getName]/$pin $pin]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [list "port [group_of [$bterm getName]]" [$bterm getName] port]
      }
    }
  }
  return $found
}

set buffers 0
set dangling {}
set multi 0
set count [dict create]
set ends [dict create]
set pins [dict create]
set cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  incr buffers
  set found [endpoints $inst]
  if {[llength $found] == 0} {
    lappend dangling [$inst getName]
    continue
  }
  set groups [lsort -unique [lmap entry $found {lindex $entry 0}]]
  if {[llength $groups] > 1} {
    incr multi
  }
  set size [regsub {_ASAP7.*$} [[$inst getMaster] getName] ""]
  foreach group $groups {
    dict incr count $group
    set k [expr {[dict exists $cells $group $size] ? [dict get $cells $group $size] : 0}]
    dict set cells $group $size [incr k]
  }
  foreach entry $found {
    lassign $entry group pin kind
    dict set ends $group $pin 1
    dict set pins $group $kind $pin 1
  }
}

# table
set rows {}
dict for {group n} $count {
  set kinds [lmap {kind members} [dict get $pins $group] {format "%s:%d" $kind [dict size $members]}]
  set sizes [lmap {size k} [dict get $cells $group] {format "%s:%d" $size $k}]
  lappend rows [list $group $n [dict size [dict get $ends $group]] [join [lsort $kinds] " "] [join [lsort $sizes] " "]]
}
set rows [lsort -integer -decreasing -index 1 $rows]
puts [format "%-60s %8s %9s  %-22s %s" group buffers endpoints pins cells]
foreach row $rows {
  puts [format "%-60s %8d %9d  %-22s %s" {*}$row]
}
set total_ends 0
dict for {group members} $ends {
  incr total_ends [dict size $members]
}
puts [format "%-60s %8d %9d  %s" total $buffers $total_ends "[dict size $count] groups, $multi buffers feed more than one group"]

set failures 0
if {$buffers == 0} {
  puts "fail no hold buffer matches $pattern"
  incr failures
}
if {[llength $dangling] > 0} {
  puts "fail [llength $dangling] hold buffers reach no register, macro or port: [lrange $dangling 0 9]"
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "pass $buffers hold buffers, each reaching an endpoint"
