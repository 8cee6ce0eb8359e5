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
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) CONSTRAINTS_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_FLOW = $(PNR_MAKE) OPENROAD_EXE=$(PNR_EXE)

# Scripts of the stages after placement restart the flow at their stage.
PNR_CTS_INPUTS := $(PNR_SDC) $(CURDIR)/constraints/shift.sdc $(addprefix $(CURDIR)/flow/,route.mk \
  clock_tree.tcl macro_clocks.tcl scan_reorder.tcl post_cts.tcl shift_hold.tcl stage_report.tcl)
PNR_GRT_INPUTS := $(CURDIR)/flow/post_grt.tcl
PNR_FINAL_INPUTS := $(CURDIR)/flow/final.tcl
PNR_LATE := $(PNR_CTS_INPUTS) $(PNR_GRT_INPUTS) $(PNR_FINAL_INPUTS) $(CURDIR)/flow/routed_pictures.tcl

# A new netlist, constraint or other flow script starts the flow from the
# top: under -o the flow sees no change of its own.
PNR_SCRIPTS := $(PNR_CONFIG) \
  $(filter-out %/congestion.tcl %/pictures.tcl $(PNR_LATE),$(wildcard $(CURDIR)/flow/*.tcl))

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(PNR_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

.PHONY: floorplan place congestion pnr-pictures check-floorplan check-floorplan-cases pnr-ci clean-pnr
.PHONY: check-reset-fanout check-reset-fanout-cases
.PHONY: cts grt route layout routed-pictures port-registers scan-flush scan-flush-cases pnr-summary
.PHONY: macro-clock-pins hold-buffers spare-cases spare-reach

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

# No flip-flop or gate may take the reset from a stage that clears at an
# unclocked time: only two plain flip-flops may follow those stages. The
# line reset catch is judged on its own, found by its RTL instance.
RESET_FANOUT_DEF ?= $(PNR_RESULTS)/3_place.def
LINE_RESET_CATCH := u_ring_node.line_reset_caught
RESET_FANOUT = CHECK_CATCH=$(LINE_RESET_CATCH) $(PNR_EXE) -no_init -exit -threads 3 scripts/check_reset_fanout.tcl
check-reset-fanout: place
	CHECK_DEF=$(RESET_FANOUT_DEF) $(RESET_FANOUT) \
	  > $(PNR_LOGS)/check_reset_fanout.log 2>&1 || (grep '^fail' $(PNR_LOGS)/check_reset_fanout.log; false)
	grep '^pass\|^fail\|checks' $(PNR_LOGS)/check_reset_fanout.log | grep -v '^pass loads/' || true

# The check must refuse the netlist under tests/cases.
check-reset-fanout-cases:
	mkdir -p $(PNR_LOGS)
	! CHECK_NETLIST=$(CURDIR)/tests/cases/reset_fanout_bad.v CHECK_TOP=reset_fanout_bad \
	  $(PNR_EXE) -no_init -exit -threads 3 scripts/check_reset_fanout.tcl \
	  > $(PNR_LOGS)/check_reset_fanout_bad.log 2>&1
	grep '^fail' $(PNR_LOGS)/check_reset_fanout_bad.log

# a catch set by the uninverted line reset or with a second gate on its output
CATCH_CASES := $(PNR_LOGS)/catch_cases
.PHONY: catch-cases
catch-cases:
	mkdir -p $(CATCH_CASES)
	for case in set output; do \
	  FAST_CASE=$$case CHECK_CATCH=$(LINE_RESET_CATCH) FAST_CASE_IN=$(RESET_FANOUT_DEF) \
	    FAST_CASE_OUT=$(CATCH_CASES)/catch_$$case.def $(PNR_EXE) -no_init -exit -threads 3 tests/cases/fast_catch.tcl \
	    > $(CATCH_CASES)/catch_$$case.log 2>&1 || { grep '^fail' $(CATCH_CASES)/catch_$$case.log; exit 1; }; \
	  grep '^fast case' $(CATCH_CASES)/catch_$$case.log; \
	  ! CHECK_DEF=$(CATCH_CASES)/catch_$$case.def $(RESET_FANOUT) \
	    > $(CATCH_CASES)/check_reset_fanout_$$case.log 2>&1 || exit 1; \
	  grep '^fail catch' $(CATCH_CASES)/check_reset_fanout_$$case.log || exit 1; \
	done

# The placement, reset fan-out and constraint checks must each refuse a
# placed design in which one spare input sits on a logic net.
SPARE_CASE_DEF := $(PNR_RESULTS)/spare_on_logic.def
spare-cases: place
	SPARE_CASE_IN=$(PNR_RESULTS)/3_place.def SPARE_CASE_OUT=$(SPARE_CASE_DEF) \
	  $(PNR_EXE) -no_init -exit -threads 3 tests/cases/spare_on_logic.tcl > $(PNR_LOGS)/spare_case.log 2>&1
	! CHECK_DEF=$(SPARE_CASE_DEF) CHECK_CONFIG=$(PNR_CONFIG) \
	  $(PNR_EXE) -no_init -exit -threads 3 scripts/check_floorplan.tcl \
	  > $(PNR_LOGS)/check_floorplan_spare.log 2>&1
	grep '^fail spares' $(PNR_LOGS)/check_floorplan_spare.log
	! CHECK_DEF=$(SPARE_CASE_DEF) $(RESET_FANOUT) \
	  > $(PNR_LOGS)/check_reset_fanout_spare.log 2>&1
	grep '^fail spares' $(PNR_LOGS)/check_reset_fanout_spare.log
	! $(PNR_FLOW) NUM_CORES=3 CASES_DIR=$(CURDIR)/tests/cases CHECK_SCRIPTS_DIR=$(CURDIR)/flow \
	  run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_constraints.tcl RUN_LOG_NAME_STEM=spare_constraints \
	  > $(PNR_LOGS)/spare_constraints_run.log 2>&1
	grep 'FLW-0834' $(PNR_LOGS)/spare_constraints.log

pnr-ci: place check-floorplan check-floorplan-cases check-reset-fanout check-reset-fanout-cases catch-cases spare-cases

clean-pnr:
	rm -rf $(PNR_WORK)

# stages after placement, each from the database of the one before
$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) place

cts: $(PNR_RESULTS)/4_cts.odb
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(PNR_CTS_INPUTS)
	$(PNR_FLOW) do-4_1_cts
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

grt: $(PNR_RESULTS)/5_1_grt.odb
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(PNR_GRT_INPUTS)
	$(PNR_FLOW) do-5_1_grt

route: $(PNR_RESULTS)/5_route.odb
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.odb &: $(PNR_RESULTS)/5_route.odb $(PNR_FINAL_INPUTS)
	$(PNR_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(PNR_FLOW) elapsed

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds

# the layout that sign-off reads, and the netlist written with it
PNR_FINAL := $(PNR_WORK)/final
layout: $(PNR_FINAL)/demapper.def $(PNR_FINAL)/demapper.gds
$(PNR_FINAL)/demapper.def: $(PNR_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@
	cp $(PNR_RESULTS)/6_final.v $(PNR_FINAL)/demapper.v
$(PNR_FINAL)/demapper.gds: $(PNR_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

routed-pictures: $(PNR_FINAL)/demapper.def
	QT_QPA_PLATFORM=offscreen $(PNR_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/flow/routed_pictures.tcl RUN_LOG_NAME_STEM=routed_pictures

# clock arrival of the port registers and the SLVT share, on the routed database
port-registers: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/port_registers.tcl \
	  RUN_LOG_NAME_STEM=port_registers

# lead and slew of the 32 gated macro clock pins on the routed database, each
# corner extracted and timed in a session of its own, two threads each;
# MACRO_CLOCK_PINS_DEF=FILE reads a DEF of it instead
MACRO_CLOCK_PINS = NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/macro_clock_pins.tcl \
  RUN_LOG_NAME_STEM=macro_clock_pins
macro-clock-pins: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) $(MACRO_CLOCK_PINS)

# distance from each unit's registers to the nearest spare flip-flop
SPARE_REACH_DEF ?= $(PNR_FINAL)/demapper.def
spare-reach: $(SPARE_REACH_DEF)
	SPARE_REACH_DEF=$(SPARE_REACH_DEF) $(PNR_EXE) -no_init -exit -threads 2 scripts/spare_reach.tcl

# hold buffers by the register group that they feed, on the routed database
hold-buffers: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl \
	  RUN_LOG_NAME_STEM=hold_buffers

# scan shift through every chain of the final netlist, and a broken chain
# that the same run must refuse
SCAN_FLUSH = python3 scripts/scan_flush.py --netlist $(PNR_FINAL)/demapper.v --work $(PNR_WORK)/scan_flush
scan-flush: $(PNR_FINAL)/demapper.def
	$(SCAN_FLUSH)

scan-flush-cases: $(PNR_FINAL)/demapper.def
	! $(SCAN_FLUSH) --break-chain 3 > $(PNR_LOGS)/scan_flush_broken.log 2>&1
	grep '^fail' $(PNR_LOGS)/scan_flush_broken.log
	! $(SCAN_FLUSH) --spare-in-chain 5 > $(PNR_LOGS)/scan_flush_spare.log 2>&1
	grep '^fail chain 5' $(PNR_LOGS)/scan_flush_spare.log

# figures of every stage after placement, from the reports and logs
pnr-summary:
	python3 scripts/pnr_summary.py --reports $(PNR_REPORTS) --logs $(PNR_LOGS)
