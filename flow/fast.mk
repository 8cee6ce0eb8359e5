# The speed grade at 748 ps: the settings of the base, with the ECO
# revision's pins and an output bank south of the first feed row.
include $(dir $(DESIGN_CONFIG))config.mk

# floorplan
# the grid of the base with a riser of the missing rail at each end of the
# macro rows, placed between the M7 pins of the pin list
export PDN_TCL = $(DESIGN_DIR)/fast/pdn.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/fast/pins.tcl
export FAST_PIN_LIST = $(DESIGN_DIR)/../fast/pins.txt
export POST_TAPCELL_TCL = $(DESIGN_DIR)/fast/floorplan_post.tcl
# The first row of the chip's supply bumps lies at 9.4 um. Only the output
# registers and their drivers stand south of it, since the drop there
# follows the cells in that strip.
export FAST_BANK_TOP = 9.4

# placement
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/fast/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/fast/detail_place_pre.tcl

# clock tree
export POST_CTS_TCL = $(DESIGN_DIR)/fast/post_cts.tcl

# checks: the pcs_* pins stand on the south edge, as in the ECO revision
export PCS_PIN_SIDE = south

# Hold is repaired with a margin after the tree and at global route, since
# a block's hold reads 4 to 6 ps worse in flat timing at the top. The ECO on
# the routed database mends only what misses on the extracted layout: with a
# margin there, its repair pads a thousand scan inputs for a dozen ends.
export HOLD_SLACK_MARGIN = 10
export FAST_ECO_HOLD_MARGIN = 0

# Scan shift's removal checks at the reset synchronizers lost 9.5 ps from the
# placement estimate to the extracted layout in the second layout of the
# grade (+0.5 ps at FF), so their delay buffers are sized to 20 ps.
export SHIFT_REMOVAL_MARGIN = 20
