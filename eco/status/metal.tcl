source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STATUS_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# spares taken into use, by role
set spares [dict create]
set ties {}
set list [open $::env(STATUS_SPARES)]
foreach line [split [read $list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "status: spare $name is not in the database"
  }
  if {$role eq "tie"} {
    lappend ties $inst
  } else {
    dict set spares $role $inst
  }
}
close $list
foreach role {catch clear next hold pause} {
  if {![dict exists $spares $role]} {
    utl::error FLW 962 "status: no spare for $role"
  }
}

# One cell by a name pattern in which brackets stand for themselves. The
# database keeps the netlist's escapes in names, so they are dropped first.
proc unique_inst {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 963 "status: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 964 "status: net [$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of a reset through its buffers and inverters, each with 0 for the
# reset itself and 1 for its inverse.
proc reset_tree {root} {
  set tree [dict create]
  set queue [list [output_net $root] 0]
  while {[llength $queue] > 0} {
    lassign $queue net parity
    set queue [lrange $queue 2 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set next [output_net [$iterm getInst]]
      if {$next eq "NULL"} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend queue $next $parity
      } elseif {[string match INV* [$master getName]]} {
        lappend queue $next [expr {1 - $parity}]
      }
    }
  }
  return $tree
}

# the input of a gate that carries a reset, and its parity
proc reset_pin {gate tree} {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tree [$net getName]]} {
      return [list [[$iterm getMTerm] getName] [dict get $tree [$net getName]]]
    }
  }
  utl::error FLW 965 "status: [$gate getName] takes no reset"
}

proc other_input {gate pin} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      return [$iterm getNet]
    }
  }
}

# Every move is logged, and the nets that it touches and the cells whose
# pins it moves lose their dont-touch marks, which the timing ECO set.
set touched {}
proc move {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $net] {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
  utl::info FLW 966 [format "status: %s/%s from %s to %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

set line_reset [reset_tree [unique_inst u_line_reset.u_bypass]]
set ring_reset [reset_tree [unique_inst u_ring_reset.u_bypass]]
set tie_high ""
set tie_low ""
foreach tie $ties {
  if {[string match TIEHI* [[$tie getMaster] getName]]} {
    set tie_high [output_net $tie]
  } else {
    set tie_low [output_net $tie]
  }
}
if {$tie_high eq "" || $tie_low eq ""} {
  utl::error FLW 967 "status: the list needs a high and a low tie cell"
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# line reset catch
# The catch takes the synchronizer's first stage input in place of the
# inverted line reset, and the inverted reset moves to the catch's set.
set catch [dict get $spares catch]
set clear [dict get $spares clear]
set next [dict get $spares next]
set first [unique_inst {u_ring_node.u_line_reset_sync.meta*}]
set last [unique_inst {u_ring_node.u_line_reset_sync.q*}]
set entry [driver_of [pin_net $first D]]
lassign [reset_pin $entry $line_reset] entry_pin parity
if {$parity != 1} {
  utl::error FLW 968 "status: [$entry getName] takes the line reset uninverted"
}
set line_reset_inverse [pin_net $entry $entry_pin]

set caught [new_net u_ring_node.line_reset_caught_n]
set clear_term [new_net u_ring_node.line_reset_clear_n]
set next_state [new_net u_ring_node.line_reset_next]
move $entry $entry_pin $caught
move $catch QN $caught
move $catch SETN $line_reset_inverse
move $catch CLK [pin_net $last CLK]
move $catch D $next_state

# The catch clears at the first ring edge with the synchronizer's output
# high, or in a ring reset: next = caught and not line_in_reset and not ring_rst.
set ring_reset_inverse [pin_net [unique_inst {u_ring_node.settle[0]*}] D]
if {[dict get $ring_reset [$ring_reset_inverse getName]] != 1} {
  utl::error FLW 969 "status: [$ring_reset_inverse getName] is not the inverted ring reset"
}
move $clear A [pin_net $last QN]
move $clear B $ring_reset_inverse
move $clear Y $clear_term
move $next A $caught
move $next B $clear_term
move $next Y $next_state

# acknowledge held through a line reset
# next = line_rst ? acknowledge : request_line, from the inverted flop
# outputs: OAI22(!line_rst, !acknowledge, line_rst, !request_line).
set hold [dict get $spares hold]
set acknowledge [unique_inst {u_ring_node.acknowledge$*}]
set acknowledge_gate [driver_of [pin_net $acknowledge D]]
lassign [reset_pin $acknowledge_gate $line_reset] gate_pin parity
if {$parity != 0} {
  utl::error FLW 970 "status: [$acknowledge_gate getName] takes the line reset inverted"
}
set held [new_net u_ring_node.acknowledge_next]
move $hold A1 $line_reset_inverse
move $hold A2 [pin_net $acknowledge QN]
move $hold B1 [pin_net $acknowledge_gate $gate_pin]
move $hold B2 [other_input $acknowledge_gate $gate_pin]
move $hold Y $held
move $acknowledge D $held

# request synchronizer out of the line reset
# Each stage's reset gate gets its non-controlling value from a tie net.
foreach pattern {u_ring_node.u_request_sync.meta* u_ring_node.u_request_sync.q*} {
  set gate [driver_of [pin_net [unique_inst $pattern] D]]
  lassign [reset_pin $gate $line_reset] gate_pin parity
  set kind [[$gate getMaster] getName]
  if {[string match AND* $kind] && $parity == 1} {
    move $gate $gate_pin $tie_high
  } elseif {[string match NOR* $kind] && $parity == 0} {
    move $gate $gate_pin $tie_low
  } else {
    utl::error FLW 971 "status: no tie for $kind [$gate getName] pin $gate_pin"
  }
}

# no request while the line domain is in reset
# The settled term of the request toggle, inverted, is ORed with line_in_reset.
set pause [dict get $spares pause]
set settled [unique_inst {u_ring_node.settle[2]*}]
set toggle_gate ""
foreach iterm [[pin_net $settled QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL"} {
    set toggle_gate $inst
    set toggle_pin [[$iterm getMTerm] getName]
  }
}
set line_in_reset ""
foreach iterm [[pin_net $last QN] getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set line_in_reset [output_net [$iterm getInst]]
  }
}
if {$toggle_gate eq "" || $line_in_reset eq ""} {
  utl::error FLW 972 "status: the request toggle or line_in_reset is not found"
}
set paused [new_net u_ring_node.request_hold_n]
move $pause A [pin_net $settled QN]
move $pause B $line_in_reset
move $pause Y $paused
move $toggle_gate $toggle_pin $paused

# Only the touched nets are routed again. Every other net is held as it
# stands by making it special for the router's run.
set touched [lsort -unique $touched]
foreach net $touched {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 973 "status: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] { }]"
global_route -end_incremental
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $touched} {
    $net setSpecial
    lappend held_nets $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_status_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
foreach net $held_nets {
  $net clearSpecial
}
if {![$block designIsRouted 1]} {
  utl::error FLW 974 "status: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_status_antennas.log
drt::check_drc -output_file $::env(REPORTS_DIR)/5_status_drc.rpt

# The port budgets count from the mean clock arrival, so the routed layout
# is extracted before the constraints are read.
set spef $::env(RESULTS_DIR)/5_status.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(STATUS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
