# clock tree
# LVT buffers with a 20 ps bound on skew, since the port budgets count from
# the mean arrival and the port registers must stay within 30 ps of it. The
# upper half of the levels gets the tree builder's non-default rule.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -apply_ndr half -sink_clustering_enable -repair_clock_nets

# The macros' 50 ps of hold binds at the fast corner, so their clocks are
# led there.
export MACRO_CLOCK_LEAD = 40
export MACRO_CLOCK_CORNER = fast

# timing repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export CONSTRAINTS_FILE ?= $(DESIGN_DIR)/../constraints/func.sdc
export HOLD_SLACK_MARGIN = 0

# In scan shift the reset pins are data into their synchronizers, which the
# functional constraints leave without a removal check, so those checks are
# repaired under the shift constraints too. Their margin covers what routing
# adds: the line reset lost 4 ps from the placed estimate to extraction.
export SHIFT_CONSTRAINTS_FILE ?= $(DESIGN_DIR)/../constraints/shift.sdc
export SHIFT_REMOVAL_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_grt.tcl

# finishing
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
