export PLATFORM = asap7
export DESIGN_NAME = demapper
export DESIGN_NICKNAME = demapper

export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../build/synth/demapper.v
export SDC_FILE ?= $(DESIGN_DIR)/../constraints/func.sdc

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The register file's abstract is the kit's own, the one that sign-off reads.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The die is 1.4 to 1 and sized so that the cells after the scan swap take
# 48% of the rows left free by the macros and their halos.
export DIE_AREA = 0 0 183.978 132.3
export CORE_AREA = 1.08 1.08 182.898 131.22
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_SYNTH_TCL = $(DESIGN_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.62
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
# Spare cells for metal-only changes go in as fixed cells before placement,
# so that the logic is placed around them.
export POST_TAPCELL_TCL = $(DESIGN_DIR)/spares.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/placed.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_settings.tcl

# one thread count and seed, so that runs repeat
export NUM_CORES = 8
export OR_SEED = 1

# Clock tree, routing and finishing are set in a file of their own, so that
# a change there restarts the flow after placement.
include $(dir $(DESIGN_CONFIG))route.mk
