# hand-off views of a routed database
VIEWS_DB ?= $(PNR_RESULTS)/6_final.odb
VIEWS_SDC ?= $(basename $(VIEWS_DB)).sdc
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_OUT ?= build/views/base
VIEWS_THREADS ?= 4

# The database carries the constraints of its functional mode. The other
# modes are read from constraints/ and written on the routed database.
VIEWS_MODE ?= func
VIEWS_OTHER_MODES ?= shift
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS ?= slow typical fast

# The signal layers are closed whole, and the straps of M8 and M9 are kept
# as drawn, where the chip joins its bumps to them.
VIEWS_LEF_ARGS ?= -edge_detail 0

VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_WORK = $(VIEWS_DIR)/flow
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/demapper.,spef lef v pg.v)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODE) $(VIEWS_OTHER_MODES),$(VIEWS_DIR)/demapper.$(mode).sdc)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/demapper_$(corner).lib)
VIEWS_FILES := $(VIEWS_DIR)/demapper.gds $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_LIBS)
VIEWS_SCRIPTS := $(CURDIR)/flow/views

# The flow's own corners (slow and fast) come from its settings; typical is
# added here for the views.
VIEWS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(VIEWS_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(VIEWS_THREADS) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(VIEWS_DIR) VIEWS_LEF_ARGS='$(VIEWS_LEF_ARGS)'

# pcs_* pins: middle two thirds of the east edge on the base, east half of
# the south edge on the ECO, slot 0 first in both
VIEWS_EDGE ?= east:0.1667:0.8333
VIEWS_ECO_EDGE := south:0.5:1.0

VIEWS_CHECK = python3 scripts/check_views.py --netlist $(VIEWS_DIR)/demapper.v \
  --lef $(VIEWS_DIR)/demapper.lef --edge $(VIEWS_EDGE) $(addprefix --lib ,$(VIEWS_LIBS)) $(VIEWS_FILES)

.PHONY: views views-revision views-eco check-views check-views-cases check-views-edge-cases

# both revisions, each from its own routed database
views: layout eco
	$(MAKE) views-revision
	$(MAKE) views-eco

views-eco:
	$(MAKE) views-revision VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_OUT=build/views/eco VIEWS_MODE=func_eco \
	  VIEWS_EDGE=$(VIEWS_ECO_EDGE)

views-revision: $(VIEWS_FILES)
	$(VIEWS_CHECK)

$(VIEWS_DIR)/demapper.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)/layout.tcl $(VIEWS_SCRIPTS)/load.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/layout.tcl RUN_LOG_NAME_STEM=views_layout

$(VIEWS_DIR)/demapper.$(VIEWS_MODE).sdc: $(VIEWS_SDC)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/demapper.%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc $(VIEWS_DIR)/demapper.spef $(VIEWS_SCRIPTS)/mode.tcl \
  $(VIEWS_SCRIPTS)/load.tcl
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/mode.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEWS_MODE=$* VIEWS_MODE_SDC=$(CURDIR)/$<

# The timing views take the functional constraints less set_driving_cell.
# Those lines name the slow library, which the other corners' sessions
# don't load, and OpenROAD's model would count the clock port's driver into
# every arc (25 ps). The case analysis on scan_en goes too, so that the
# views carry its setup and hold arcs to both clocks.
$(VIEWS_WORK)/timing.sdc: $(VIEWS_DIR)/demapper.$(VIEWS_MODE).sdc
	mkdir -p $(@D)
	grep -q '^set_case_analysis 0 \[get_ports {scan_en}\]$$' $<
	sed -e '/^set_driving_cell /d' -e '/^set_case_analysis 0 \[get_ports {scan_en}\]$$/d' $< > $@

# one session a corner
$(VIEWS_DIR)/demapper_%.lib: $(VIEWS_DIR)/demapper.spef $(VIEWS_WORK)/timing.sdc $(VIEWS_SCRIPTS)/timing.tcl \
  $(VIEWS_SCRIPTS)/load.tcl
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* VIEWS_TIMING_SDC=$(VIEWS_WORK)/timing.sdc

check-views:
	$(VIEWS_CHECK)

# The check must refuse the LEF under tests/cases, which lacks one port.
check-views-cases:
	mkdir -p $(VIEWS_WORK)
	! python3 scripts/check_views.py --netlist tests/cases/views_bad.v --lef tests/cases/views_bad.lef \
	  --lib tests/cases/views_bad.lib > $(VIEWS_WORK)/check_views_bad.log 2>&1
	grep '^fail lef' $(VIEWS_WORK)/check_views_bad.log
	grep '^fail lib views_bad.lib arc: scan_en setup_rising on line_clk' $(VIEWS_WORK)/check_views_bad.log

# Each revision's LEF must fail against the other's pin edge.
check-views-edge-cases:
	! python3 scripts/check_views.py --netlist build/views/base/demapper.v --lef build/views/base/demapper.lef \
	  --lib build/views/base/demapper_slow.lib --edge $(VIEWS_ECO_EDGE) > build/views/base_edge_bad.log 2>&1
	grep '^fail edge' build/views/base_edge_bad.log
	! python3 scripts/check_views.py --netlist build/views/eco/demapper.v --lef build/views/eco/demapper.lef \
	  --lib build/views/eco/demapper_slow.lib --edge $(VIEWS_EDGE) > build/views/eco_edge_bad.log 2>&1
	grep '^fail edge' build/views/eco_edge_bad.log
