source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REHEARSAL_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {first second} {
  set a [[$first getBBox] xMin]
  set b [[$first getBBox] yMin]
  return [expr {abs($a - [[$second getBBox] xMin]) + abs($b - [[$second getBBox] yMin])}]
}

# ring_clk leaf nets: tree nets that reach a register clock pin
set leaves {}
set nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && $net ni $leaves} {
      lappend leaves $net
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 951 "rehearsal: no ring_clk leaf net"
}

# A spare flop of the cluster by the ring node's status logic joins the
# nearest ring_clk leaf. The timing ECO left dont-touch marks on clock nets
# and clocked cells, so the mark is cleared on that net and flop alone.
set flop [$block findInst spare_43_dff_0]
set leaf ""
set nearest 1e12
foreach net $leaves {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [distance [$driver getInst] $flop] < $nearest} {
    set leaf $net
    set nearest [distance [$driver getInst] $flop]
  }
}
set clock [$flop findITerm CLK]
set tie [$clock getNet]
foreach object [list $flop $leaf $tie] {
  $object setDoNotTouch 0
}
set touched [list $leaf $tie]

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

$clock disconnect
$clock connect $leaf
utl::info FLW 952 [format "rehearsal: %s/CLK on %s, driver %.1f um away" [$flop getName] [$leaf getName] \
  [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

# A spare buffer of the same cluster goes in series with the data input of
# the nearest ring node register: its input joins the register's data net
# and its output a new net to the register.
set buffer [$block findInst spare_43_buf_0]
set register ""
set nearest 1e12
foreach inst [$block getInsts] {
  if {![string match u_ring_node.* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [driver_of $net] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[distance $inst $buffer] < $nearest} {
    set register $inst
    set nearest [distance $inst $buffer]
  }
}
set data [$register findITerm D]
set data_net [$data getNet]
set input [$buffer findITerm A]
set buffer_tie [$input getNet]
foreach object [list $buffer $register $data_net $buffer_tie] {
  $object setDoNotTouch 0
}
$input disconnect
$input connect $data_net
set buffered [odb::dbNet_create $block spare_rehearsal_data]
$data disconnect
$data connect $buffered
[$buffer findITerm Y] connect $buffered
lappend touched $data_net $buffer_tie $buffered
utl::info FLW 953 [format "rehearsal: %s between %s and %s/D" [$buffer getName] [$data_net getName] \
  [$register getName]]

# Only the touched nets are routed again. Every other net is held as it
# stands by making it special for the router's run.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $touched} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_rehearsal_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}
if {![$block designIsRouted 1]} {
  utl::error FLW 954 "rehearsal: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_rehearsal_antennas.log
drt::check_drc -output_file $::env(REPORTS_DIR)/5_rehearsal_drc.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
