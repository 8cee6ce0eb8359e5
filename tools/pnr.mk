PNR_EXE ?= /usr/local/bin/laypnr
PNR_WORK ?= $(CURDIR)/build/pnr
PNR_NETLIST ?= $(CURDIR)/build/synth/demapper.v
PNR_SDC ?= $(CURDIR)/constraints/func.sdc
PNR_CONFIG := $(CURDIR)/flow/config.mk
PNR_RESULTS := $(PNR_WORK)/results/asap7/demapper/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/demapper/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/demapper/base

# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin and the scan flops must stay free.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# Synthesis is done elsewhere: -o keeps the flow from running it again.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) YOSYS_EXE=/bin/false \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_FLOW = $(PNR_MAKE) OPENROAD_EXE=$(PNR_EXE)

# A new netlist, constraint or flow script starts the flow from the top:
# under -o the flow sees no change of its own.
PNR_SCRIPTS := $(PNR_CONFIG) \
  $(filter-out %/congestion.tcl %/pictures.tcl,$(wildcard $(CURDIR)/flow/*.tcl))

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(PNR_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

.PHONY: floorplan place congestion pnr-pictures check-floorplan check-floorplan-cases pnr-ci clean-pnr

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan

place: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) place
	$(PNR_FLOW) elapsed

# global route of the placement, for the congestion map only
congestion: place
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_1_congestion

# The place-and-route tool draws no pictures: the open one does.
pnr-pictures: congestion
	QT_QPA_PLATFORM=offscreen $(PNR_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/flow/pictures.tcl RUN_LOG_NAME_STEM=pictures

check-floorplan: place
	CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_CONFIG=$(PNR_CONFIG) \
	  $(PNR_EXE) -no_init -exit -threads 3 scripts/check_floorplan.tcl \
	  > $(PNR_LOGS)/check_floorplan.log 2>&1 || (grep '^fail' $(PNR_LOGS)/check_floorplan.log; false)
	grep '^pass\|^fail\|checks failed' $(PNR_LOGS)/check_floorplan.log

# The check must refuse the settings under tests/cases.
check-floorplan-cases: place
	! CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_CONFIG=$(CURDIR)/tests/cases/floorplan_bad.mk \
	  $(PNR_EXE) -no_init -exit -threads 3 scripts/check_floorplan.tcl \
	  > $(PNR_LOGS)/check_floorplan_bad.log 2>&1
	grep '^fail' $(PNR_LOGS)/check_floorplan_bad.log

pnr-ci: place check-floorplan check-floorplan-cases

clean-pnr:
	rm -rf $(PNR_WORK)
