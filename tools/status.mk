# Release 1.3 of the ECO revision. This file must be read after tools/eco.mk
# and after the Makefile's patched copy, whose variables its rules name.
STATUS_RTL = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(RTL_FILES))
STATUS_SYNTH := $(STATUS_DIR)/synth

# synthesis of the patched RTL, with the frozen constraints, which name no spare
.PHONY: status-synth
status-synth: $(STATUS_SYNTH)/$(TOP).v
$(STATUS_SYNTH)/$(TOP).v: $(STATUS_DIR)/design.json constraints/func.sdc tools/synth.tcl tools/synth.mk
	rm -rf $(STATUS_SYNTH)
	mkdir -p $(STATUS_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(STATUS_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_PARAMS="$(PARAMS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(STATUS_RTL)" \
	SYNTH_KEEP="$(KEEP_UNITS)" SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	    gatesyn --run-record $(STATUS_SYNTH)/run.json tools/synth.tcl > $(STATUS_SYNTH)/synth.log 2>&1 \
	    || { tail -n 30 $(STATUS_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|SDC-00[0-9]' $(STATUS_SYNTH)/synth.log || true

# the metal-only change on a copy of the ECO's routed database
STATUS_WORK := $(CURDIR)/$(STATUS_DIR)/pnr
STATUS_RESULTS := $(STATUS_WORK)/results/asap7/demapper/base
STATUS_FINAL := $(STATUS_DIR)/final
STATUS_SDC := $(CURDIR)/$(STATUS_SRC)/constraints/func_eco.sdc
STATUS_LIST := $(CURDIR)/eco/status/spares.txt
STATUS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(STATUS_WORK) YOSYS_EXE=/bin/false \
  SDC_FILE=$(STATUS_SDC) CONSTRAINTS_FILE=$(STATUS_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) STATUS_START=$(ECO_RESULTS)/6_final.odb \
  STATUS_SPARES=$(STATUS_LIST) STATUS_SDC=$(STATUS_SDC)

.PHONY: status
status: $(STATUS_FINAL)/demapper.def $(STATUS_FINAL)/demapper.gds

$(STATUS_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.def $(CURDIR)/eco/status/metal.tcl $(STATUS_LIST) \
  $(STATUS_DIR)/design.json
	rm -rf $(STATUS_WORK)
	mkdir -p $(STATUS_RESULTS)
	$(STATUS_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/status/metal.tcl RUN_LOG_NAME_STEM=5_status

$(STATUS_RESULTS)/6_final.def: $(STATUS_RESULTS)/6_1_fill.odb
	$(STATUS_FLOW) do-6_report

$(STATUS_RESULTS)/6_final.gds: $(STATUS_RESULTS)/6_final.def
	$(STATUS_FLOW) do-gds

$(STATUS_FINAL)/demapper.def: $(STATUS_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@
	cp $(STATUS_RESULTS)/6_final.v $(STATUS_FINAL)/demapper.v

$(STATUS_FINAL)/demapper.gds: $(STATUS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# the new paths and the line reset's, extracted and timed one corner a session
.PHONY: status-paths
status-paths: $(STATUS_FINAL)/demapper.def
	$(STATUS_FLOW) NUM_CORES=2 STATUS_PATHS_CORNER=slow run RUN_SCRIPT=$(CURDIR)/scripts/status_paths.tcl \
	  RUN_LOG_NAME_STEM=status_paths_slow > $(STATUS_DIR)/status_paths_slow.log 2>&1 & slow=$$!; \
	$(STATUS_FLOW) NUM_CORES=2 STATUS_PATHS_CORNER=fast run RUN_SCRIPT=$(CURDIR)/scripts/status_paths.tcl \
	  RUN_LOG_NAME_STEM=status_paths_fast > $(STATUS_DIR)/status_paths_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h '^figure\|^fail\|ERROR' $(STATUS_DIR)/status_paths_slow.log $(STATUS_DIR)/status_paths_fast.log; exit $$status

# hand-off views of the status revision, with its own constraints for shift
.PHONY: views-status
views-status: $(STATUS_FINAL)/demapper.def $(STATUS_FINAL)/demapper.gds
	$(MAKE) views-revision VIEWS_DB=$(STATUS_RESULTS)/6_final.odb VIEWS_SDC=$(STATUS_RESULTS)/6_1_fill.sdc \
	  VIEWS_GDS=$(STATUS_RESULTS)/6_final.gds VIEWS_OUT=build/views/status VIEWS_MODE=func_eco \
	  VIEWS_EDGE=$(VIEWS_ECO_EDGE) VIEWS_CONSTRAINTS=$(STATUS_SRC)/constraints

# scan shift through every chain of the status netlist
.PHONY: status-scan-flush
status-scan-flush: $(STATUS_FINAL)/demapper.def
	python3 scripts/scan_flush.py --netlist $(STATUS_FINAL)/demapper.v --work $(STATUS_DIR)/scan_flush

# clock arrival and hold of the port registers, and the SLVT share
.PHONY: status-port-registers
status-port-registers: $(STATUS_RESULTS)/6_final.def
	$(STATUS_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/port_registers.tcl RUN_LOG_NAME_STEM=port_registers \
	  PORT_REGISTERS_SDC=6_1_fill.sdc

# pins and macros of the status revision against the base, as for the ECO
STATUS_CHECK_DIR := $(STATUS_DIR)/eco_check
$(STATUS_CHECK_DIR)/status.snapshot: $(STATUS_RESULTS)/6_final.def $(CURDIR)/eco/common.tcl $(CURDIR)/eco/snapshot.tcl
	mkdir -p $(@D)
	SNAPSHOT_DB=$(STATUS_RESULTS)/6_final.odb SNAPSHOT_OUT=$@ $(ECO_SNAPSHOT) > $(STATUS_CHECK_DIR)/snapshot.log 2>&1 \
	  || { tail -n 20 $(STATUS_CHECK_DIR)/snapshot.log; exit 1; }

.PHONY: status-eco-check
status-eco-check: $(ECO_CHECK_DIR)/base.snapshot $(STATUS_CHECK_DIR)/status.snapshot
	CHECK_BASE=$(ECO_CHECK_DIR)/base.snapshot CHECK_ECO=$(STATUS_CHECK_DIR)/status.snapshot \
	  $(ECO_COMPARE) > $(STATUS_CHECK_DIR)/check.log 2>&1 || { grep '^fail' $(STATUS_CHECK_DIR)/check.log; exit 1; }
	grep '^pass\|^fail\|^figure' $(STATUS_CHECK_DIR)/check.log

# four-state simulation of the patched RTL and bench
.PHONY: status-xsim
status-xsim: $(STATUS_DIR)/design.json
	$(MAKE) xsim XSIM_DIR=$(STATUS_DIR)/xsim XSIM_ARGS=+test=line_reset RTL_FILES="$(STATUS_RTL)" \
	  BENCH_FILES="$(STATUS_SRC)/model/demapper_model_pkg.sv $(STATUS_SRC)/tb/demapper_tb.sv" \
	  MACRO_MODELS=$(STATUS_SRC)/tb/models/fakeregfile_128x64.sv XSIM_EXTRA=eco/status/x_handshake.sv
	grep 'x_handshake' $(STATUS_DIR)/xsim/sim.log | tail -n 3
	grep -q 'x_handshake: pass' $(STATUS_DIR)/xsim/sim.log

# The handshake check must refuse an acknowledge that holds its own unknown
# value, as a toggle on each capture would.
STATUS_X_BAD := $(STATUS_DIR)/x_bad
.PHONY: status-xsim-cases
status-xsim-cases: $(STATUS_DIR)/design.json
	rm -rf $(STATUS_X_BAD)
	mkdir -p $(STATUS_X_BAD)
	cp -r $(STATUS_SRC)/rtl $(STATUS_X_BAD)/
	sed -i 's/^      acknowledge <= request_line;/      acknowledge <= acknowledge ^ capture;/' $(STATUS_X_BAD)/rtl/ring_node.sv
	grep -q 'acknowledge <= acknowledge ^ capture' $(STATUS_X_BAD)/rtl/ring_node.sv
	! $(MAKE) xsim XSIM_DIR=$(STATUS_X_BAD)/xsim XSIM_ARGS=+test=line_reset \
	  RTL_FILES="$(patsubst rtl/%,$(STATUS_X_BAD)/rtl/%,$(RTL_FILES))" \
	  BENCH_FILES="$(STATUS_SRC)/model/demapper_model_pkg.sv $(STATUS_SRC)/tb/demapper_tb.sv" \
	  MACRO_MODELS=$(STATUS_SRC)/tb/models/fakeregfile_128x64.sv XSIM_EXTRA=eco/status/x_handshake.sv \
	  > $(STATUS_X_BAD)/xsim.log 2>&1 || ! grep -q 'x_handshake: pass' $(STATUS_X_BAD)/xsim/sim.log
	grep -m 1 'x_handshake: request' $(STATUS_X_BAD)/xsim/sim.log

# close picture of the change, drawn by the open tool
.PHONY: status-picture
status-picture: $(STATUS_FINAL)/demapper.def
	QT_QPA_PLATFORM=offscreen $(STATUS_FLOW) OPENROAD_EXE=$(shell command -v openroad) \
	  NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/status_picture.tcl RUN_LOG_NAME_STEM=status_picture
