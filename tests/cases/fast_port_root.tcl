# The speed grade's routed database with its first pcs_* port register
# clocked from the line_clk port, ahead of the tree, checked by the port
# register script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(PORT_REGISTERS_SDC)
source [file join [file dirname [info script]] .. .. flow stage_report.tcl]

set block [ord::get_db_block]
set register ""
dict for {name port} [stage::port_registers] {
  if {[string match pcs_* $port]} {
    set register [$block findInst $name]
    break
  }
}
if {$register eq ""} {
  puts "fail port case: no pcs_* port register"
  exit 1
}
set root [[$block findBTerm line_clk] getNet]
set clock [$register findITerm CLK]
$register setDoNotTouch 0
$root setDoNotTouch 0
[$clock getNet] setDoNotTouch 0
puts "port case: [$register getName]/CLK moved from [[$clock getNet] getName] onto [$root getName]"
$clock disconnect
$clock connect $root

source [file join [file dirname [info script]] .. .. scripts port_registers.tcl]
