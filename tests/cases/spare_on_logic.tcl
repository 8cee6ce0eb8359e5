# A spare input moved from its tie net onto a logic net (scan_en), in the
# loaded database or in SPARE_CASE_IN, written to SPARE_CASE_OUT as a DEF.
if {[ord::get_db_block] eq "NULL"} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/$lef
  }
  read_def $::env(SPARE_CASE_IN)
}

set block [ord::get_db_block]
set spare [$block findInst spare_00_nand]
if {$spare eq "NULL"} {
  puts "fail spare case: no spare_00_nand"
  exit 1
}
$spare setDoNotTouch 0
set input [$spare findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
puts "spare case: [$spare getName]/A moved onto scan_en"

if {[info exists ::env(SPARE_CASE_OUT)]} {
  write_def $::env(SPARE_CASE_OUT)
}
