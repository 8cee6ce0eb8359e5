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

# Spare cells have their clock pins tied low, so the check lists them as
# unclocked registers and unconstrained end points. Those items are counted
# apart, and any other item, or a warning without items, stops the run.
# Cells listed in SPARES_IN_USE are design cells, so their items count as gaps.
source [file join [file dirname [info script]] spare_cells.tcl]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [utl::teeStringEnd]
set gaps 0
set spare_items 0
set warning ""
foreach line [split $messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    if {$warning ne "" && $items == 0} {
      incr gaps
    }
    set warning $text
    set items 0
  } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
    incr items
    if {[spare::spare_name [regsub {/[^/]*$} $item {}]]} {
      incr spare_items
    } else {
      incr gaps
    }
  }
}
if {$warning ne "" && $items == 0} {
  incr gaps
}
if {$gaps > 0} {
  utl::error FLW 832 "constraints: $gaps check_setup items or warnings outside the spare cells"
}

lassign [spare::audit [ord::get_db_block]] spare_count spare_faults spare_line
if {[llength $spare_faults] > 0} {
  utl::error FLW 834 "constraints: $spare_line"
}
utl::info FLW 835 "constraints: $spare_line, $spare_items unclocked or unconstrained spare pins"
utl::info FLW 833 "constraints: every endpoint constrained, every register clocked outside the spares"
