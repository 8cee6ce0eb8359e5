set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first file sets the units (ps, fF). SEQ comes in LVT only, so flops,
# latches and clock gates stay LVT and only logic may take SLVT.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# design
set parameters {}
foreach word $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $word
}
read_rtl -top $top {*}$parameters $::env(SYNTH_FILES)

# data path units keep their borders so that every cell carries its unit's
# name. The ring node and the synchronizers stay flat, because the
# constraints name their registers by flat names.
set_keep_hierarchy $::env(SYNTH_KEEP)

# registers
# registers keep their names and their polarity, also where constant or
# equal, so that the register-level checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates
# instantiated gates are kept even where their enable turns out constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -group_path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

proc value_or {table key fallback} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return $fallback
}

# cells of the flat part (ring node, reset synchronizers, glue) count as top
proc unit_of {name} {
    set cut [string first / $name]
    if {$cut < 0} {
        return top
    }
    return [string range $name 0 [expr {$cut - 1}]]
}

set units {}
set count {}
set area {}
set slvt {}
set flops {}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    set ref [get_property $cell ref_name]
    dict incr count $unit
    dict set area $unit [expr {[value_or $area $unit 0.0] + [get_property $cell area]}]
    if {[string match *_SL $ref]} {
        dict incr slvt $unit
    }
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
        dict incr flops $unit
    }
    if {$unit ni $units} {
        lappend units $unit
    }
}

set file [open $out/units.txt w]
puts $file [format "%-36s %8s %8s %8s %10s" unit cells flops slvt area_um2]
set total_cells 0
set total_slvt 0
set total_area 0.0
foreach unit [lsort $units] {
    set cells [dict get $count $unit]
    set unit_slvt [value_or $slvt $unit 0]
    puts $file [format "%-36s %8d %8d %8d %10.1f" $unit $cells [value_or $flops $unit 0] $unit_slvt [dict get $area $unit]]
    incr total_cells $cells
    incr total_slvt $unit_slvt
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $file [format "%-36s %8d %8s %8d %10.1f" total $total_cells "" $total_slvt $total_area]
puts $file [format "slvt share %.1f%%" [expr {100.0 * $total_slvt / $total_cells}]]
close $file

# worst path into the registers of each unit
set endpoints {}
foreach pin [all_registers -data_pins] {
    dict lappend endpoints [unit_of [get_full_name [$pin instance]]] $pin
}
set file [open $out/unit_paths.txt w]
close $file
set table [open $out/unit_slack.txt w]
puts $table [format "%-36s %10s  %s" unit slack_ps endpoint]
foreach unit [lsort [dict keys $endpoints]] {
    set pins [dict get $endpoints $unit]
    set worst 1e30
    set where ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    puts $table [format "%-36s %10.1f  %s" $unit $worst $where]
    set file [open $out/unit_paths.txt a]
    puts $file "unit $unit"
    close $file
    report_checks -to $pins -group_path_count 1 >> $out/unit_paths.txt
}
close $table

write_netlist -flat -paths $out/$top.v
