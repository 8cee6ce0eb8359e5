# The flow writes the constraints back as the timer holds them, which drops
# every object that matched nothing, so the original file is read once more
# here and any such warning stops the run.
if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched > 0} {
    utl::error FLW 831 "constraints: $unmatched warnings of objects or exceptions that match nothing"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [utl::teeStringEnd]
set gaps [regexp -all -line {^Warning: .*$} $messages]
if {$gaps > 0} {
  utl::error FLW 832 "constraints: $gaps check_setup warnings"
}
utl::info FLW 833 "constraints: every endpoint constrained, every register clocked"
