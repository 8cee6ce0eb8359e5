# The speed grade's routed database with the output of its first hold
# buffer left open, checked by the hold buffer script.
read_db $::env(HOLD_DB)

set block [ord::get_db_block]
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^(shift_)?hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}}]]
if {[llength $buffers] == 0} {
  puts "fail hold case: no hold buffer"
  exit 1
}
set buffer [$block findInst [lindex $buffers 0]]
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    puts "hold case: [$buffer getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
    $iterm disconnect
  }
}

source [file join [file dirname [info script]] .. .. scripts hold_buffers.tcl]
