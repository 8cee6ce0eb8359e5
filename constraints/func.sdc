# clocks (ps)
set line_period 931
set ring_period 5000
create_clock -name line_clk -period $line_period [get_ports line_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks line_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {line_clk ring_clk}]

# port budgets
# The ECO's constraints set their own budgets and then source this file.
if {![info exists west_budget]} {
  set west_budget 372
  set east_budget 419
  set test_mode_budget [expr {0.40 * $line_period}]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macros have only a typical view and take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# both are static in function and held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# outside drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set line_outside [at_mean_arrival line_clk]
set ring_outside [at_mean_arrival ring_clk]

# west FlexO buses
set west [get_ports {rx_valid[*] rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*]}]
set_input_delay {*}$line_outside -max $west_budget $west
set_input_delay {*}$line_outside -min 0 $west

# east 66b block bus
set east [get_ports {pcs_valid[*] pcs_block[*] pcs_lane[*] pcs_marker[*]}]
set_output_delay {*}$line_outside -max $east_budget $east
set_output_delay {*}$line_outside -min 0 $east

# north register ring
set north_in [get_ports {ring_in_valid ring_in_header ring_in_data[*]}]
set north_out [get_ports {ring_out_valid ring_out_header ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2500 $north_in
set_input_delay {*}$ring_outside -min 0 $north_in
set_output_delay {*}$ring_outside -max 2500 $north_out
set_output_delay {*}$ring_outside -min 0 $north_out

# scan chains 0 to 6 on line_clk
set line_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set line_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$line_outside -max [expr {0.30 * $line_period}] $line_scan_in
set_input_delay {*}$line_outside -min 0 $line_scan_in
set_output_delay {*}$line_outside -max [expr {0.30 * $line_period}] $line_scan_out
set_output_delay {*}$line_outside -min 0 $line_scan_out

# scan chain 7 on ring_clk
set_input_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# test control budgets
set_input_delay {*}$line_outside -max [expr {0.30 * $line_period}] [get_ports scan_en]
set_input_delay {*}$line_outside -min 0 [get_ports scan_en]
set_input_delay {*}$line_outside -max $test_mode_budget [get_ports test_mode]
set_input_delay {*}$line_outside -min 0 [get_ports test_mode]

# resets
# both reset pins are asynchronous and, with test_mode low, reach only the
# clear pins of their reset synchronizer, which takes the release on its own
# clock. A recovery check against a port budget would time an edge that has
# no phase to the clock, so the pins get a bound of one line period instead.
set_max_delay -ignore_clock_latency $line_period -from [get_ports line_rst_n] -to [get_pins {u_line_reset.stage*/RESETN}]
set_max_delay -ignore_clock_latency $line_period -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.stage*/RESETN}]
set_false_path -hold -from [get_ports {line_rst_n ring_rst_n}]

# crossings between line_clk and ring_clk
# the request and acknowledge toggles each enter the other clock through a
# two-flop synchronizer. The line reset state sets the ring node's catch
# asynchronously, and the set-to-output arc carries on to the synchronizer's
# first stage. They are bounded to one line period, which holds the
# handshake latency that the shadow age limit allows for, and have no hold
# check because the clocks have no phase.
set crossing_bound $line_period
set request [list -from [get_cells {u_ring_node.request$*}] -to [get_pins {u_ring_node.u_request_sync.meta*/D}]]
set acknowledge [list -from [get_cells {u_ring_node.acknowledge$*}] -to [get_pins {u_ring_node.u_acknowledge_sync.meta*/D}]]
set line_status [list -from [get_cells {u_line_reset.retime2$*}] \
    -to [get_pins {u_ring_node.line_reset_caught$*/SETN u_ring_node.u_line_reset_sync.meta*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound {*}$request
set_false_path -hold {*}$request
set_max_delay -ignore_clock_latency $crossing_bound {*}$acknowledge
set_false_path -hold {*}$acknowledge
set_max_delay -ignore_clock_latency $crossing_bound {*}$line_status
set_false_path -hold {*}$line_status

# the snapshot is loaded in the same line cycle as the acknowledge toggle and
# then held, and the shadow loads it two ring cycles after the toggle is
# synchronized. The same bound leaves every bit settled long before that.
set snapshot [list -from [get_cells {u_ring_node.snapshot[*]*}] -to [get_pins {u_ring_node.shadow[*]*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound {*}$snapshot
set_false_path -hold {*}$snapshot
