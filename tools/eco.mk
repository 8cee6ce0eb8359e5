# This file must be read after tools/pnr.mk, whose variables its rules name
# as prerequisites.
ECO_WORK ?= $(CURDIR)/build/eco
ECO_BASE ?= $(PNR_RESULTS)/6_final.odb
ECO_SDC := $(CURDIR)/constraints/func_eco.sdc
ECO_THREADS ?= 4
ECO_RESULTS := $(ECO_WORK)/results/asap7/demapper/base
ECO_FINAL := $(ECO_WORK)/final
ECO_INPUTS := $(ECO_SDC) $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc \
  $(addprefix $(CURDIR)/eco/,eco.tcl pins.tcl common.tcl) $(PNR_CONFIG) \
  $(addprefix $(CURDIR)/flow/,route.mk route_settings.tcl layer_rc.tcl)

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_WORK) YOSYS_EXE=/bin/false \
  SDC_FILE=$(ECO_SDC) CONSTRAINTS_FILE=$(ECO_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) ECO_BASE=$(ECO_BASE)

.PHONY: eco eco-check eco-check-cases eco-port-registers eco-macro-clock-pins
eco: $(ECO_FINAL)/demapper.def $(ECO_FINAL)/demapper.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) $(ECO_INPUTS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

$(ECO_FINAL)/demapper.def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/demapper.v

$(ECO_FINAL)/demapper.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Pins and macros of the ECO against its base. The same check
# must refuse the base itself, whose pcs_* pins are still on the east edge.
ECO_CHECK_DIR := $(ECO_WORK)/check
ECO_SNAPSHOT = $(PNR_EXE) -no_init -exit -threads $(ECO_THREADS) $(CURDIR)/eco/snapshot.tcl
ECO_COMPARE = $(PNR_EXE) -no_init -exit -threads 1 $(CURDIR)/eco/check.tcl

$(ECO_CHECK_DIR)/base.snapshot: $(ECO_BASE) $(CURDIR)/eco/common.tcl $(CURDIR)/eco/snapshot.tcl
	mkdir -p $(@D)
	SNAPSHOT_DB=$< SNAPSHOT_OUT=$@ $(ECO_SNAPSHOT) > $(ECO_CHECK_DIR)/base_snapshot.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECK_DIR)/base_snapshot.log; exit 1; }

$(ECO_CHECK_DIR)/eco.snapshot: $(ECO_RESULTS)/6_final.def $(CURDIR)/eco/common.tcl $(CURDIR)/eco/snapshot.tcl
	mkdir -p $(@D)
	SNAPSHOT_DB=$(ECO_RESULTS)/6_final.odb SNAPSHOT_OUT=$@ $(ECO_SNAPSHOT) > $(ECO_CHECK_DIR)/eco_snapshot.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECK_DIR)/eco_snapshot.log; exit 1; }

eco-check: $(ECO_CHECK_DIR)/base.snapshot $(ECO_CHECK_DIR)/eco.snapshot
	CHECK_BASE=$(ECO_CHECK_DIR)/base.snapshot CHECK_ECO=$(ECO_CHECK_DIR)/eco.snapshot \
	  $(ECO_COMPARE) > $(ECO_CHECK_DIR)/check.log 2>&1 || { grep '^fail' $(ECO_CHECK_DIR)/check.log; exit 1; }
	grep '^pass\|^fail\|^figure' $(ECO_CHECK_DIR)/check.log

eco-check-cases: $(ECO_CHECK_DIR)/base.snapshot
	! CHECK_BASE=$(ECO_CHECK_DIR)/base.snapshot CHECK_ECO=$(ECO_CHECK_DIR)/base.snapshot \
	  $(ECO_COMPARE) > $(ECO_CHECK_DIR)/check_bad.log 2>&1
	grep '^fail' $(ECO_CHECK_DIR)/check_bad.log

# clock arrival and hold of the port registers on the ECO's database
eco-port-registers: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/port_registers.tcl RUN_LOG_NAME_STEM=port_registers \
	  PORT_REGISTERS_SDC=6_1_fill.sdc

# lead and slew of the gated macro clock pins on the ECO's database
eco-macro-clock-pins: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) $(MACRO_CLOCK_PINS) MACRO_CLOCK_PINS_SDC=6_1_fill.sdc

# A metal-only change rehearsed on a copy of the ECO's routed database: a
# spare flop joins a ring_clk leaf and a spare buffer goes into a register's
# data input. The sign-off command's frozen, routing and drc checks then judge
# it against the ECO's database with the base layers kept. It is no part of
# any release, and its configuration is written into its own folder.
REHEARSAL_WORK := $(CURDIR)/build/rehearsal
REHEARSAL_RESULTS := $(REHEARSAL_WORK)/results/asap7/demapper/base
REHEARSAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(REHEARSAL_WORK) YOSYS_EXE=/bin/false \
  SDC_FILE=$(ECO_SDC) CONSTRAINTS_FILE=$(ECO_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) REHEARSAL_START=$(ECO_RESULTS)/6_final.odb

.PHONY: spare-rehearsal
spare-rehearsal: $(ECO_FINAL)/demapper.def $(ECO_FINAL)/demapper.gds
	rm -rf $(REHEARSAL_WORK)
	mkdir -p $(REHEARSAL_RESULTS) $(REHEARSAL_WORK)/final
	cp $(ECO_RESULTS)/6_1_fill.sdc $(REHEARSAL_RESULTS)/6_1_fill.sdc
	$(REHEARSAL_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/spare_rehearsal.tcl RUN_LOG_NAME_STEM=5_rehearsal
	$(REHEARSAL_FLOW) do-6_report do-gds
	for kind in def v gds; do cp $(REHEARSAL_RESULTS)/6_final.$$kind $(REHEARSAL_WORK)/final/demapper.$$kind; done
	sed -e '1i name = "demapper-rehearsal"' \
	  -e 's|^layout = .*|layout = "build/rehearsal/final/demapper.def"|' \
	  -e 's|^stream = .*|stream = "build/rehearsal/final/demapper.gds"|' \
	  -e 's|^base = .*|base = "build/eco/final/demapper.def"|' \
	  -e 's|^keep = .*|keep = ["base_layers", "ports", "pins", "outline"]|' \
	  signoff/demapper_eco.toml > $(REHEARSAL_WORK)/demapper_rehearsal.toml
	signoff run $(REHEARSAL_WORK)/demapper_rehearsal.toml --only frozen,routing,drc \
	  -j $(SIGNOFF_THREADS) --out build/signoff/rehearsal
