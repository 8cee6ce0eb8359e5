source [file dirname [info script]]/load.tcl
set design [[ord::get_db_block] getName]
set out $::env(VIEWS_OUT)

# parasitics
# The kit's rules hold one model, so there is one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef

# abstract
write_abstract_lef {*}$::env(VIEWS_LEF_ARGS) $out/$design.lef

# netlists
# Taps, fillers and decaps have no timing and stay out of the plain netlist.
# The netlist with supplies keeps them, for LVS at the top.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
