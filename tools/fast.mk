# Release 2.0, the speed grade. This file must be read after the Makefile's
# patched copy of the grade, whose variables its rules name.
FAST_RTL = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(RTL_FILES))
FAST_SYNTH := $(FAST_DIR)/synth

# synthesis of the patched RTL at 748 ps
.PHONY: fast-synth
fast-synth: $(FAST_SYNTH)/$(TOP).v
$(FAST_SYNTH)/$(TOP).v: $(FAST_DIR)/design.json tools/synth.tcl tools/fast.mk
	rm -rf $(FAST_SYNTH)
	mkdir -p $(FAST_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FAST_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_PARAMS="$(PARAMS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(FAST_RTL)" \
	SYNTH_KEEP="$(KEEP_UNITS)" SYNTH_SDC=$(FAST_SRC)/constraints/func_fast.sdc SYNTH_SDC_DIR=/opt/signoff \
	    gatesyn --run-record $(FAST_SYNTH)/run.json tools/synth.tcl > $(FAST_SYNTH)/synth.log 2>&1 \
	    || { tail -n 30 $(FAST_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|SDC-00[0-9]' $(FAST_SYNTH)/synth.log || true
	cat $(FAST_SYNTH)/units.txt $(FAST_SYNTH)/unit_slack.txt

# the placement flow names the netlist by its absolute path
$(CURDIR)/$(FAST_SYNTH)/$(TOP).v: $(FAST_SYNTH)/$(TOP).v ;

# floorplan, placement and routing of the grade
FAST_WORK := $(CURDIR)/$(FAST_DIR)/pnr
FAST_RESULTS := $(FAST_WORK)/results/asap7/demapper/base
FAST_REPORTS := $(FAST_WORK)/reports/asap7/demapper/base
FAST_LOGS := $(FAST_WORK)/logs/asap7/demapper/base
FAST_NETLIST := $(CURDIR)/$(FAST_SYNTH)/$(TOP).v
FAST_SDC := $(CURDIR)/$(FAST_SRC)/constraints/func_fast.sdc
FAST_SHIFT_SDC := $(CURDIR)/$(FAST_SRC)/constraints/shift.sdc
FAST_CONFIG := $(CURDIR)/flow/fast.mk

# the constraints come with the patched copy
$(FAST_SDC) $(FAST_SHIFT_SDC): $(FAST_DIR)/design.json ;

FAST_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FAST_CONFIG) WORK_HOME=$(FAST_WORK) YOSYS_EXE=/bin/false \
  SYNTH_NETLIST_FILES=$(FAST_NETLIST) SDC_FILE=$(FAST_SDC) CONSTRAINTS_FILE=$(FAST_SDC) \
  SHIFT_CONSTRAINTS_FILE=$(FAST_SHIFT_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(FAST_RESULTS)/1_2_yosys.v -o $(FAST_RESULTS)/1_2_yosys.sdc
FAST_FLOW = $(FAST_MAKE) OPENROAD_EXE=$(PNR_EXE)

# Scripts of the stages after placement restart the flow at their stage.
FAST_CTS_INPUTS := $(FAST_SDC) $(FAST_SHIFT_SDC) $(CURDIR)/flow/fast/post_cts.tcl \
  $(filter-out %/post_cts.tcl,$(PNR_CTS_INPUTS))
FAST_LATE := $(FAST_CTS_INPUTS) $(PNR_GRT_INPUTS) $(PNR_FINAL_INPUTS) $(CURDIR)/flow/routed_pictures.tcl \
  $(CURDIR)/flow/fast/eco.tcl
FAST_SCRIPTS := $(FAST_CONFIG) $(PNR_CONFIG) $(CURDIR)/fast/pins.txt \
  $(filter-out %/congestion.tcl %/pictures.tcl $(FAST_LATE),$(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/fast/*.tcl))

$(FAST_RESULTS)/1_2_yosys.v: $(FAST_NETLIST) $(FAST_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FAST_RESULTS)/1_synth.odb

$(FAST_RESULTS)/1_2_yosys.sdc: $(FAST_SDC) $(FAST_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FAST_RESULTS)/1_synth.odb

.PHONY: fast-place fast-congestion fast-pictures fast-cts fast-grt fast-route fast-layout fast-summary \
  fast-routed-pictures fast-bank-picture
fast-place: $(FAST_RESULTS)/3_place.odb
$(FAST_RESULTS)/3_place.odb: $(FAST_RESULTS)/1_2_yosys.v $(FAST_RESULTS)/1_2_yosys.sdc
	$(FAST_FLOW) place
	$(FAST_FLOW) elapsed

# global route of the placement, for the congestion map only
fast-congestion: $(FAST_RESULTS)/3_place.odb
	$(FAST_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_1_congestion

fast-pictures: fast-congestion
	QT_QPA_PLATFORM=offscreen $(FAST_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/flow/pictures.tcl RUN_LOG_NAME_STEM=pictures

fast-cts: $(FAST_RESULTS)/4_cts.odb
$(FAST_RESULTS)/4_cts.odb: $(FAST_RESULTS)/3_place.odb $(FAST_CTS_INPUTS)
	$(FAST_FLOW) do-4_1_cts
	$(FAST_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

fast-grt: $(FAST_RESULTS)/5_1_grt.odb
$(FAST_RESULTS)/5_1_grt.odb: $(FAST_RESULTS)/4_cts.odb $(PNR_GRT_INPUTS)
	$(FAST_FLOW) do-5_1_grt

fast-route: $(FAST_RESULTS)/5_route.odb
$(FAST_RESULTS)/5_route.odb: $(FAST_RESULTS)/5_1_grt.odb
	$(FAST_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed database, extracted, for the last misses
$(FAST_RESULTS)/6_1_fill.odb: $(FAST_RESULTS)/5_route.odb $(CURDIR)/flow/fast/eco.tcl
	$(FAST_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fast/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(FAST_RESULTS)/6_final.def $(FAST_RESULTS)/6_final.odb &: $(FAST_RESULTS)/6_1_fill.odb $(PNR_FINAL_INPUTS)
	$(FAST_FLOW) do-6_final.sdc do-6_report
	$(FAST_FLOW) elapsed

$(FAST_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.def
	$(FAST_FLOW) do-gds

# the layout that sign-off reads, and the netlist written with it
FAST_FINAL := $(FAST_DIR)/final
fast-layout: $(FAST_FINAL)/demapper.def $(FAST_FINAL)/demapper.gds
$(FAST_FINAL)/demapper.def: $(FAST_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@
	cp $(FAST_RESULTS)/6_final.v $(FAST_FINAL)/demapper.v
$(FAST_FINAL)/demapper.gds: $(FAST_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

fast-routed-pictures: | $(FAST_FINAL)/demapper.def
	QT_QPA_PLATFORM=offscreen $(FAST_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/flow/routed_pictures.tcl RUN_LOG_NAME_STEM=routed_pictures

# the output bank over the placed cells, and its nets to the pins
fast-bank-picture:
	QT_QPA_PLATFORM=offscreen $(FAST_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/fast_picture.tcl RUN_LOG_NAME_STEM=bank_picture

fast-summary:
	python3 scripts/pnr_summary.py --reports $(FAST_REPORTS) --logs $(FAST_LOGS)
