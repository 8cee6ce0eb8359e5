# clocks (ps)
set shift_period 10000
create_clock -name line_clk -period $shift_period [get_ports line_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {line_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {line_clk ring_clk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macros have only a typical view and take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# test_mode high takes the reset pins past their synchronizers. scan_en is
# left free, so that its paths to every scan enable and clock gate test
# enable are timed against its budget, with the capture paths beside them.
# Its budget counts from line_clk, so its paths into the ring domain are
# timed with the two clocks in phase.
set_case_analysis 1 [get_ports test_mode]

# outside drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set line_outside [at_mean_arrival line_clk]
set ring_outside [at_mean_arrival ring_clk]
set budget [expr {0.30 * $shift_period}]

# line_clk ports
set line_in [get_ports {rx_valid[*] rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*] line_rst_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set line_out [get_ports {pcs_valid[*] pcs_block[*] pcs_lane[*] pcs_marker[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$line_outside -max $budget $line_in
set_input_delay {*}$line_outside -min 0 $line_in
set_output_delay {*}$line_outside -max $budget $line_out
set_output_delay {*}$line_outside -min 0 $line_out

# ring_clk ports
set ring_in [get_ports {ring_in_valid ring_in_header ring_in_data[*] ring_rst_n scan_in[7]}]
set ring_out [get_ports {ring_out_valid ring_out_header ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max $budget $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max $budget $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# crossings between line_clk and ring_clk
# no chain crosses between the clocks, and their functional crossings keep
# the bounds of the functional mode without a hold check, because the tester
# drives the two clock pins without a fixed phase. With test_mode high the
# line reset status comes from the pin, not from the reset synchronizer, and
# its bound adds the pin's own budget.
set crossing_bound 931
set request [list -from [get_cells {u_ring_node.request$*}] -to [get_pins {u_ring_node.u_request_sync.meta*/D}]]
set acknowledge [list -from [get_cells {u_ring_node.acknowledge$*}] -to [get_pins {u_ring_node.u_acknowledge_sync.meta*/D}]]
set line_status [list -from [get_ports line_rst_n] \
    -to [get_pins {u_ring_node.line_reset_caught$*/SETN u_ring_node.u_line_reset_sync.meta*/D}]]
set snapshot [list -from [get_cells {u_ring_node.snapshot[*]*}] -to [get_pins {u_ring_node.shadow[*]*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound {*}$request
set_false_path -hold {*}$request
set_max_delay -ignore_clock_latency $crossing_bound {*}$acknowledge
set_false_path -hold {*}$acknowledge
set_max_delay -ignore_clock_latency [expr {$budget + $crossing_bound}] {*}$line_status
set_false_path -hold {*}$line_status
set_max_delay -ignore_clock_latency $crossing_bound {*}$snapshot
set_false_path -hold {*}$snapshot
