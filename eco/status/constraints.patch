--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -93,7 +93,9 @@
 set crossing_bound $line_period
 set request [list -from [get_cells {u_ring_node.request$*}] -to [get_pins {u_ring_node.u_request_sync.meta*/D}]]
 set acknowledge [list -from [get_cells {u_ring_node.acknowledge$*}] -to [get_pins {u_ring_node.u_acknowledge_sync.meta*/D}]]
-set line_status [list -from [get_cells {u_line_reset.retime2$*}] -to [get_pins {u_ring_node.u_line_reset_sync.meta*/D}]]
+# The line reset sets the ring node's catch (a spare flop) asynchronously,
+# and its set-to-output arc carries on to the synchronizer's first stage.
+set line_status [list -from [get_cells {u_line_reset.retime2$*}] -to [get_pins {spare_43_dff_set_reset/SETN u_ring_node.u_line_reset_sync.meta*/D}]]
 set_max_delay -ignore_clock_latency $crossing_bound {*}$request
 set_false_path -hold {*}$request
 set_max_delay -ignore_clock_latency $crossing_bound {*}$acknowledge
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -57,7 +57,7 @@
 set crossing_bound 931
 set request [list -from [get_cells {u_ring_node.request$*}] -to [get_pins {u_ring_node.u_request_sync.meta*/D}]]
 set acknowledge [list -from [get_cells {u_ring_node.acknowledge$*}] -to [get_pins {u_ring_node.u_acknowledge_sync.meta*/D}]]
-set line_status [list -from [get_ports line_rst_n] -to [get_pins {u_ring_node.u_line_reset_sync.meta*/D}]]
+set line_status [list -from [get_ports line_rst_n] -to [get_pins {spare_43_dff_set_reset/SETN u_ring_node.u_line_reset_sync.meta*/D}]]
 set snapshot [list -from [get_cells {u_ring_node.snapshot[*]*}] -to [get_pins {u_ring_node.shadow[*]*/D}]]
 set_max_delay -ignore_clock_latency $crossing_bound {*}$request
 set_false_path -hold {*}$request
