set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 821 "scan swap: no port scan_en"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Every plain flop becomes the scan flop of the same drive and threshold.
# The reset synchronizers' flops have an asynchronous reset, which no scan
# flop has, so they stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 822 "scan swap: no scan flop for $name"
    }
    # The scan flop has more pins, so it replaces the flop under its name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 823 "scan swap: $inst_name could not be made a scan flop"
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[string match SDFH* $name]} {
    incr swapped
  } else {
    dict incr kept $name
  }
}
utl::info FLW 824 "scan swap: $swapped scan flops"
dict for {name count} $kept {
  if {[string match ICG* $name]} {
    continue
  }
  if {![regexp {^(DFFASRHQN|ASYNC_DFFH)} $name]} {
    utl::error FLW 825 "scan swap: $count flops of $name have no scan form"
  }
  utl::info FLW 826 "scan swap: $count flops of $name stay unscanned"
}

# Exceptions on the replaced flops went with them, so the constraints are
# read again to bind them to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
