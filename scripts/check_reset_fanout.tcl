# CHECK_DEF names a placed or routed DEF. For the bad case, CHECK_NETLIST and
# CHECK_TOP name a gate netlist instead. CHECK_CATCH names the RTL instance of
# a line reset catch that synthesis made, as in the speed grade.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/$lef
}
if {[info exists ::env(CHECK_NETLIST)]} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
} else {
  read_def $::env(CHECK_DEF)
}

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts "[expr {$ok ? "pass" : "fail"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# cell kinds, by the library's pin and cell names
proc has_pin {master pattern} {
  foreach mterm [$master getMTerms] {
    if {[regexp $pattern [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

proc cleared {master} {
  return [has_pin $master {^(SETN|RESETN)$}]
}

proc sequential {master} {
  return [has_pin $master {^CLK$}]
}

proc passes_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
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

# Flip-flops reached from inst through buffers and inverters alone. Any other
# load is a fault: it would see the reset at an unclocked time.
proc flop_loads {inst} {
  set flops {}
  set faults {}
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
      if {[passes_through $master]} {
        lappend nets {*}[outputs $load]
      } elseif {[sequential $master] && $pin in {D SI}} {
        lappend flops $load
      } else {
        lappend faults "[$load getName]/$pin"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend faults "port of net [$net getName]"
    }
  }
  return [list [lsort -unique $flops] $faults]
}

# Spare set-reset flops have their set and reset tied high and drive
# nothing, so they are no reset stages.
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
lassign [spare::audit $block] spare_count spare_faults spare_line
if {![info exists ::env(CHECK_NETLIST)]} {
  result spares [expr {$spare_count > 0 && [llength $spare_faults] == 0}] $spare_line
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A synthesized catch keeps its RTL name ahead of the suffix that synthesis
# adds (line_reset_caught$_DFFE_PP1P_), and its tie cells share that prefix.
set design_catches {}
if {[info exists ::env(CHECK_CATCH)] && $::env(CHECK_CATCH) ne ""} {
  set rtl_name $::env(CHECK_CATCH)
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {($name eq $rtl_name || [string first "$rtl_name\$" $name] == 0) && [sequential [$inst getMaster]]} {
      lappend design_catches $inst
    }
  }
}

# cleared stages and the two plain flip-flops behind them
# A listed catch is judged on its own below, not as a cleared stage.
set stages {}
foreach inst [$block getInsts] {
  if {[cleared [$inst getMaster]] && ![spare::is_spare $inst] && [spare::role [$inst getName]] ne "catch"
      && $inst ni $design_catches} {
    lappend stages $inst
  }
}
result cleared_stages [expr {[llength $stages] > 0}] "[llength $stages] asynchronously cleared flip-flops"

set first_plain {}
foreach stage $stages {
  lassign [flop_loads $stage] flops faults
  result "loads/[$stage getName]" [expr {[llength $faults] == 0 && [llength $flops] > 0}] \
    "[llength $flops] flip-flop data loads; other loads: [expr {[llength $faults] ? [join $faults ", "] : "none"}]"
  foreach flop $flops {
    if {![cleared [$flop getMaster]]} {
      lappend first_plain $flop
    }
  }
}
set first_plain [lsort -unique $first_plain]
result plain_stages [expr {[llength $first_plain] > 0}] \
  "[llength $first_plain] plain flip-flops take a cleared stage's output"

foreach flop $first_plain {
  lassign [flop_loads $flop] flops faults
  set cleared_loads 0
  foreach load $flops {
    if {[cleared [$load getMaster]]} {
      incr cleared_loads
    }
  }
  set ok [expr {[llength $faults] == 0 && [llength $flops] > 0 && $cleared_loads == 0}]
  result "loads/[$flop getName]" $ok \
    "[llength $flops] flip-flop data loads; other loads: [expr {[llength $faults] ? [join $faults ", "] : "none"}]"
}

# line reset catch
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# nets after buffers and inverters, each with 1 where it is inverted
proc polarities {net} {
  set tree [dict create]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $parity
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_through [$load getMaster]]} {
        set inverting [regexp {^INV} [[$load getMaster] getName]]
        foreach next [outputs $load] {
          lappend queue $next [expr {$parity ^ $inverting}]
        }
      }
    }
  }
  return $tree
}

# input pins reached from a net through buffers and inverters, and ports
proc pin_loads {net} {
  set pins {}
  foreach name [dict keys [polarities $net]] {
    set next [[ord::get_db_block] findNet $name]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal] && ![passes_through [[$iterm getInst] getMaster]]} {
        lappend pins $iterm
      }
    }
    foreach bterm [$next getBTerms] {
      lappend pins $bterm
    }
  }
  return $pins
}

proc pin_name {pin} {
  if {[string match *dbBTerm* $pin]} {
    return "port [$pin getName]"
  }
  return "[plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
}

set catches {}
dict for {name role} [spare::in_use] {
  set inst [$block findInst $name]
  if {$role ne "catch"} {
    continue
  }
  if {$inst eq "NULL" || ![has_pin [$inst getMaster] {^SETN$}] || ![sequential [$inst getMaster]]} {
    result "catch/$name" 0 "listed as catch, but no flip-flop with a set pin"
  } else {
    lappend catches $inst
  }
}

if {[info exists rtl_name]} {
  if {[llength $design_catches] != 1} {
    result "catch/$rtl_name" 0 "[llength $design_catches] flip-flops of the RTL instance"
  } elseif {![has_pin [[lindex $design_catches 0] getMaster] {^SETN$}]} {
    result "catch/$rtl_name" 0 "[plain_name [lindex $design_catches 0]] has no set pin"
  } else {
    lappend catches [lindex $design_catches 0]
  }
}

# The next-state gate of a synthesized catch is the gate behind its D pin,
# through buffers and inverters, and it is the catch's own when that is all
# it drives.
proc next_state_gate {catch} {
  set net [[$catch findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL" && [driver $net] ne "NULL"} {incr depth} {
    set gate [[driver $net] getInst]
    if {![passes_through [$gate getMaster]]} {
      if {[sequential [$gate getMaster]] || [[$gate getMaster] isBlock]} {
        return ""
      }
      return $gate
    }
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    set net [lindex $inputs 0]
  }
  return ""
}

proc own_gate {gate catch} {
  set ends [concat {*}[lmap net [outputs $gate] {pin_loads $net}]]
  return [expr {[llength $ends] == 1 && [lindex $ends 0] eq [$catch findITerm D]}]
}

set line_reset [dict create]
if {[llength $catches] > 0} {
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq "u_line_reset.u_bypass" && [llength [outputs $inst]] == 1} {
      set line_reset [polarities [lindex [outputs $inst] 0]]
    }
  }
  result line_reset [expr {[dict size $line_reset] > 0}] \
    "[dict size $line_reset] nets from u_line_reset.u_bypass through buffers and inverters"
}

foreach catch $catches {
  set name [plain_name $catch]
  set design [expr {$catch in $design_catches}]
  set next_gate [expr {$design ? [next_state_gate $catch] : ""}]

  # The set pin is active low, so it must take the inverted line reset.
  set set_net [[$catch findITerm SETN] getNet]
  if {$set_net eq "NULL"} {
    result "catch_set/$name" 0 "SETN is open"
  } elseif {![dict exists $line_reset [$set_net getName]]} {
    result "catch_set/$name" 0 "SETN on [$set_net getName], which is not the line reset"
  } else {
    set inverted [dict get $line_reset [$set_net getName]]
    result "catch_set/$name" $inverted \
      "SETN on [$set_net getName], the line reset [expr {$inverted ? "inverted" : "uninverted"}]"
  }

  set reset_net [[$catch findITerm RESETN] getNet]
  set tie "nothing"
  set held 0
  if {$reset_net ne "NULL" && [driver $reset_net] ne "NULL"} {
    set tie [[driver $reset_net] getInst]
    set held [string match TIEHI* [[$tie getMaster] getName]]
    set tie "[plain_name $tie] ([[$tie getMaster] getName])"
  }
  result "catch_reset/$name" $held "RESETN driven by $tie"

  set data_net [[$catch findITerm D] getNet]
  set source "nothing"
  set next_role ""
  if {$design} {
    if {$next_gate eq ""} {
      set source "no gate"
    } elseif {[own_gate $next_gate $catch]} {
      set next_role next
      set source "[plain_name $next_gate], its own next-state gate"
    } else {
      set source "[plain_name $next_gate], which drives more than the catch"
    }
  } elseif {$data_net ne "NULL" && [driver $data_net] ne "NULL"} {
    set next_cell [[driver $data_net] getInst]
    set next_role [spare::role [$next_cell getName]]
    set source "[plain_name $next_cell], [expr {$next_role eq "" ? "not listed" : "listed as $next_role"}]"
  }
  result "catch_next/$name" [expr {$next_role eq "next"}] "D from $source"

  # QN may reach the synchronizer through one gate, besides the next-state
  # gates. In a synthesized catch that gate may also feed the next-state gate.
  set own {}
  set gates {}
  set faults {}
  set output [[$catch findITerm QN] getNet]
  if {$output eq "NULL"} {
    lappend faults "QN open"
  } else {
    foreach pin [pin_loads $output] {
      if {[string match *dbBTerm* $pin]} {
        lappend faults [pin_name $pin]
        continue
      }
      set load [$pin getInst]
      if {$design ? $load eq $next_gate : [spare::role [$load getName]] in {next clear}} {
        lappend own [pin_name $pin]
      } elseif {![sequential [$load getMaster]]} {
        lappend gates $load
      } else {
        lappend faults [pin_name $pin]
      }
    }
  }
  set gates [lsort -unique $gates]
  set path ""
  if {[llength $gates] != 1} {
    lappend faults "[llength $gates] gates ([join [lmap gate $gates {plain_name $gate}] ", "])"
  } else {
    set gate [lindex $gates 0]
    set ends [concat {*}[lmap net [outputs $gate] {pin_loads $net}]]
    if {$design} {
      foreach pin $ends {
        if {![string match *dbBTerm* $pin] && [$pin getInst] eq $next_gate} {
          lappend own "[pin_name $pin] through [plain_name $gate]"
        }
      }
      set ends [lmap pin $ends {expr {
        ![string match *dbBTerm* $pin] && [$pin getInst] eq $next_gate ? [continue] : $pin}}]
    }
    set ends [lmap pin $ends {pin_name $pin}]
    if {[llength $ends] == 1 && [string match u_ring_node.u_line_reset_sync.meta*/D [lindex $ends 0]]} {
      set path "through [plain_name $gate] to [lindex $ends 0]"
    } else {
      lappend faults "[plain_name $gate] drives [expr {[llength $ends] ? [join $ends ", "] : "nothing"}]"
    }
  }
  set detail [expr {$path ne "" ? "QN $path" : "QN to no synchronizer"}]
  append detail "; next-state gates [expr {[llength $own] ? [join $own ", "] : "none"}]"
  append detail "; other loads: [expr {[llength $faults] ? [join $faults ", "] : "none"}]"
  result "catch_loads/$name" [expr {[llength $faults] == 0 && [llength $own] > 0}] $detail
}

if {$failures > 0} {
  puts "$failures reset fan-out checks failed"
  exit 1
}
puts "all reset fan-out checks passed"
