# CHECK_DEF names a placed or routed DEF. For the bad case, CHECK_NETLIST and
# CHECK_TOP name a gate netlist instead.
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

# cleared stages and the two plain flip-flops behind them
set stages {}
foreach inst [$block getInsts] {
  if {[cleared [$inst getMaster]] && ![spare::is_spare $inst]} {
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

if {$failures > 0} {
  puts "$failures reset fan-out checks failed"
  exit 1
}
puts "all reset fan-out checks passed"
