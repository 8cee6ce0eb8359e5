# Checks of the speed grade's layout. This file must be read after
# tools/fast.mk, whose variables its rules name.
FAST_CHECKS := $(FAST_DIR)/checks
FAST_CHECKS_PATH := $(CURDIR)/$(FAST_CHECKS)
FAST_CHECK = $(PNR_EXE) -no_init -exit -threads 3
FAST_CATCH := u_ring_node.line_reset_caught

# The checks name no layout file as a prerequisite and test for it instead.
# Make remakes even an order-only prerequisite that is out of date, so a
# flow script newer than the layout would start a new layout.
fast_inputs = for file in $(1); do test -s $$file || { echo "fail: $$file is missing"; exit 1; }; done

.PHONY: fast-scan-flush fast-scan-flush-cases fast-xsim fast-xsim-cases
.PHONY: fast-port-registers fast-port-registers-cases
.PHONY: fast-check-reset-fanout fast-check-reset-fanout-cases fast-check-constraints fast-check-constraints-cases
.PHONY: fast-pin-check fast-pin-check-cases fast-check-floorplan fast-spare-reach fast-spare-cases
.PHONY: fast-macro-clock-pins fast-macro-clock-pins-cases fast-hold-buffers fast-hold-buffers-cases
.PHONY: fast-views fast-views-cases fast-ir-points

# scan shift through every chain of the grade's netlist
FAST_SCAN_FLUSH = python3 scripts/scan_flush.py --netlist $(FAST_FINAL)/demapper.v
fast-scan-flush:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.v)
	$(FAST_SCAN_FLUSH) --work $(FAST_CHECKS)/scan_flush

fast-scan-flush-cases:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.v)
	mkdir -p $(FAST_CHECKS)
	! $(FAST_SCAN_FLUSH) --work $(FAST_CHECKS)/scan_flush_broken --break-chain 3 \
	  > $(FAST_CHECKS)/scan_flush_broken.log 2>&1
	grep '^fail' $(FAST_CHECKS)/scan_flush_broken.log
	! $(FAST_SCAN_FLUSH) --work $(FAST_CHECKS)/scan_flush_spare --spare-in-chain 5 \
	  > $(FAST_CHECKS)/scan_flush_spare.log 2>&1
	grep '^fail chain 5' $(FAST_CHECKS)/scan_flush_spare.log

# four-state simulation of the grade's patched RTL and bench
FAST_XSIM = XSIM_ARGS=+test=line_reset XSIM_EXTRA=eco/status/x_handshake.sv \
  BENCH_FILES="$(FAST_SRC)/model/demapper_model_pkg.sv $(FAST_SRC)/tb/demapper_tb.sv" \
  MACRO_MODELS=$(FAST_SRC)/tb/models/fakeregfile_128x64.sv
fast-xsim:
	@$(call fast_inputs,$(FAST_RTL))
	$(MAKE) xsim XSIM_DIR=$(FAST_CHECKS)/xsim RTL_FILES="$(FAST_RTL)" $(FAST_XSIM)
	grep 'x_handshake' $(FAST_CHECKS)/xsim/sim.log | tail -n 3
	grep -q 'x_handshake: pass' $(FAST_CHECKS)/xsim/sim.log

# an acknowledge that holds its own unknown value must be refused
FAST_X_BAD := $(FAST_CHECKS)/x_bad
fast-xsim-cases:
	@$(call fast_inputs,$(FAST_RTL))
	rm -rf $(FAST_X_BAD)
	mkdir -p $(FAST_X_BAD)
	cp -r $(FAST_SRC)/rtl $(FAST_X_BAD)/
	sed -i 's/^      acknowledge <= request_line;/      acknowledge <= acknowledge ^ capture;/' $(FAST_X_BAD)/rtl/ring_node.sv
	grep -q 'acknowledge <= acknowledge ^ capture' $(FAST_X_BAD)/rtl/ring_node.sv
	! $(MAKE) xsim XSIM_DIR=$(FAST_X_BAD)/xsim RTL_FILES="$(patsubst rtl/%,$(FAST_X_BAD)/rtl/%,$(RTL_FILES))" \
	  $(FAST_XSIM) > $(FAST_X_BAD)/xsim.log 2>&1 || ! grep -q 'x_handshake: pass' $(FAST_X_BAD)/xsim/sim.log
	grep -m 1 'x_handshake: request' $(FAST_X_BAD)/xsim/sim.log

# Clock arrival and hold of the port registers, and the SLVT share. The
# results folder holds the constraints as the flow wrote them from
# func_fast, so their line clock must have its period.
FAST_PORT_SDC := 6_final.sdc
FAST_PORT_REGISTERS = $(FAST_FLOW) NUM_CORES=3 PORT_REGISTERS_SDC=$(FAST_PORT_SDC) run
fast_period_check = period=$$(sed -n 's/^set line_period \([0-9.]*\)$$/\1/p' $(1)); \
  [ -n "$$period" ] && grep -q "^create_clock -name line_clk -period $$period\.0* " $(2) \
  || { echo "fail: $(2) has no line_clk of the period in $(1)"; exit 1; }
fast-port-registers:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc $(FAST_RESULTS)/6_final.spef)
	$(call fast_period_check,$(FAST_SDC),$(FAST_RESULTS)/$(FAST_PORT_SDC))
	$(FAST_PORT_REGISTERS) RUN_SCRIPT=$(CURDIR)/scripts/port_registers.tcl RUN_LOG_NAME_STEM=port_registers

# The period check must refuse the constraints of the ECO revision, and the check
# a port register clocked from the root of the line clock.
fast-port-registers-cases:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc $(FAST_RESULTS)/6_final.spef)
	mkdir -p $(FAST_CHECKS)
	! ( $(call fast_period_check,$(FAST_SDC),$(ECO_RESULTS)/6_1_fill.sdc) )
	! $(FAST_PORT_REGISTERS) RUN_SCRIPT=$(CURDIR)/tests/cases/fast_port_root.tcl \
	  RUN_LOG_NAME_STEM=port_registers_root LOG_DIR=$(FAST_CHECKS_PATH) > $(FAST_CHECKS)/port_registers_root_run.log 2>&1
	grep '^port case' $(FAST_CHECKS)/port_registers_root.log
	grep '^fail line_clk' $(FAST_CHECKS)/port_registers_root.log

# The catch is a design cell, found by its RTL instance, and cluster 43 is
# idle, so no spare is listed.
fast-check-reset-fanout:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def)
	mkdir -p $(FAST_CHECKS)
	CHECK_CATCH=$(FAST_CATCH) CHECK_DEF=$(FAST_FINAL)/demapper.def $(FAST_CHECK) scripts/check_reset_fanout.tcl \
	  > $(FAST_CHECKS)/check_reset_fanout.log 2>&1 || (grep '^fail' $(FAST_CHECKS)/check_reset_fanout.log; false)
	grep '^pass\|^fail\|checks' $(FAST_CHECKS)/check_reset_fanout.log | grep -v '^pass loads/' || true

# a catch set by the uninverted line reset or with a second gate on its output
fast-check-reset-fanout-cases:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def)
	mkdir -p $(FAST_CHECKS)
	for case in set output; do \
	  FAST_CASE=$$case CHECK_CATCH=$(FAST_CATCH) FAST_CASE_IN=$(FAST_FINAL)/demapper.def \
	    FAST_CASE_OUT=$(FAST_CHECKS)/catch_$$case.def $(FAST_CHECK) tests/cases/fast_catch.tcl \
	    > $(FAST_CHECKS)/catch_$$case.log 2>&1 || { grep '^fail' $(FAST_CHECKS)/catch_$$case.log; exit 1; }; \
	  grep '^fast case' $(FAST_CHECKS)/catch_$$case.log; \
	  ! CHECK_CATCH=$(FAST_CATCH) CHECK_DEF=$(FAST_CHECKS)/catch_$$case.def $(FAST_CHECK) scripts/check_reset_fanout.tcl \
	    > $(FAST_CHECKS)/check_reset_fanout_$$case.log 2>&1 || exit 1; \
	  grep '^fail catch' $(FAST_CHECKS)/check_reset_fanout_$$case.log || exit 1; \
	done

# the flow's constraint check on the routed database, with func_fast read again
FAST_CONSTRAINTS = $(FAST_FLOW) NUM_CORES=3 LOG_DIR=$(FAST_CHECKS_PATH) CHECK_SCRIPTS_DIR=$(CURDIR)/flow \
  run RUN_SCRIPT=$(CURDIR)/tests/cases/fast_constraints.tcl
fast-check-constraints:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc)
	mkdir -p $(FAST_CHECKS)
	$(FAST_CONSTRAINTS) RUN_LOG_NAME_STEM=check_constraints > $(FAST_CHECKS)/check_constraints_run.log 2>&1 \
	  || (grep 'FLW-08\|ERROR' $(FAST_CHECKS)/check_constraints.log; false)
	grep 'FLW-083' $(FAST_CHECKS)/check_constraints.log

# An idle spare flop listed in use is a design register with its clock tied
# low, and a constraint on a missing port matches nothing. Both must stop
# the check.
fast-check-constraints-cases:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc)
	mkdir -p $(FAST_CHECKS)
	! SPARES_IN_USE=$(CURDIR)/tests/cases/fast_spares_extra.txt $(FAST_CONSTRAINTS) \
	  RUN_LOG_NAME_STEM=check_constraints_extra > $(FAST_CHECKS)/check_constraints_extra_run.log 2>&1
	grep 'FLW-0832' $(FAST_CHECKS)/check_constraints_extra.log
	sed '$$a set_input_delay 0 -clock line_clk [get_ports rx_missing]' $(FAST_SDC) > $(FAST_CHECKS)/func_fast_unmatched.sdc
	! $(FAST_CONSTRAINTS) SDC_FILE=$(FAST_CHECKS_PATH)/func_fast_unmatched.sdc RUN_LOG_NAME_STEM=check_constraints_unmatched \
	  > $(FAST_CHECKS)/check_constraints_unmatched_run.log 2>&1
	grep 'FLW-0831' $(FAST_CHECKS)/check_constraints_unmatched.log

# Pins and macros of the grade against the routed ECO database, every pin
# shape included. The grade is laid out anew, so its cells and clock tree
# are not compared. Both snapshots are written on every run, since the ECO
# database is read where it stands and never made here.
FAST_PIN_DIR := $(FAST_CHECKS)/pin_check
FAST_SNAPSHOT = SNAPSHOT_PIN_SHAPES=1 $(FAST_CHECK) $(CURDIR)/eco/snapshot.tcl
FAST_ECO_SNAPSHOT = mkdir -p $(FAST_PIN_DIR); \
  SNAPSHOT_DB=$(ECO_RESULTS)/6_final.odb SNAPSHOT_OUT=$(FAST_PIN_DIR)/eco.snapshot $(FAST_SNAPSHOT) \
  > $(FAST_PIN_DIR)/eco_snapshot.log 2>&1 || { tail -n 20 $(FAST_PIN_DIR)/eco_snapshot.log; exit 1; }
FAST_PIN_COMPARE = CHECK_PINS=all CHECK_BASE=$(FAST_PIN_DIR)/eco.snapshot $(ECO_COMPARE)

fast-pin-check:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb)
	$(FAST_ECO_SNAPSHOT)
	SNAPSHOT_DB=$(FAST_RESULTS)/6_final.odb SNAPSHOT_OUT=$(FAST_PIN_DIR)/fast.snapshot $(FAST_SNAPSHOT) \
	  > $(FAST_PIN_DIR)/fast_snapshot.log 2>&1 || { tail -n 20 $(FAST_PIN_DIR)/fast_snapshot.log; exit 1; }
	CHECK_ECO=$(FAST_PIN_DIR)/fast.snapshot $(FAST_PIN_COMPARE) > $(FAST_PIN_DIR)/check.log 2>&1 \
	  || { grep '^fail' $(FAST_PIN_DIR)/check.log; exit 1; }
	grep '^pass\|^fail' $(FAST_PIN_DIR)/check.log

# A pcs_* pin and an rx_* pin, each moved by one track along its edge, must
# be refused. The pcs_* move keeps the slot order.
FAST_MOVED_PINS := pcs_block[0] rx_data0[0]
fast-pin-check-cases:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb)
	$(FAST_ECO_SNAPSHOT)
	for pin in $(FAST_MOVED_PINS); do \
	  FAST_CASE_PIN=$$pin SNAPSHOT_DB=$(FAST_RESULTS)/6_final.odb SNAPSHOT_OUT=$(FAST_PIN_DIR)/moved.snapshot \
	    $(FAST_CHECK) tests/cases/fast_pin_moved.tcl > $(FAST_PIN_DIR)/moved_snapshot.log 2>&1 \
	    || { tail -n 20 $(FAST_PIN_DIR)/moved_snapshot.log; exit 1; }; \
	  grep '^pin case' $(FAST_PIN_DIR)/moved_snapshot.log; \
	  ! CHECK_ECO=$(FAST_PIN_DIR)/moved.snapshot $(FAST_PIN_COMPARE) > $(FAST_PIN_DIR)/check_moved.log 2>&1 || exit 1; \
	  grep -F "fail all_pins: 1 problems, first {$$pin}" $(FAST_PIN_DIR)/check_moved.log || exit 1; \
	done

# The routed layout holds fill cells, so the utilization lines fail by
# design. Every other line must pass, and the run must reach its end.
FAST_FLOORPLAN = CHECK_CONFIG=$(FAST_CONFIG) $(FAST_CHECK) scripts/check_floorplan.tcl
fast-check-floorplan:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def)
	mkdir -p $(FAST_CHECKS)
	CHECK_DEF=$(FAST_FINAL)/demapper.def $(FAST_FLOORPLAN) > $(FAST_CHECKS)/check_floorplan.log 2>&1 || true
	grep '^pass\|^fail\|checks failed' $(FAST_CHECKS)/check_floorplan.log
	grep -q '^\(PASSED\|FAILED\): [0-9]* checks failed$$' $(FAST_CHECKS)/check_floorplan.log
	grep -q '^pass spares' $(FAST_CHECKS)/check_floorplan.log
	grep -q '^pass scan_swap' $(FAST_CHECKS)/check_floorplan.log
	grep -q '^pass scan_chains' $(FAST_CHECKS)/check_floorplan.log
	! grep '^fail' $(FAST_CHECKS)/check_floorplan.log | grep -v '^fail \(utilization\|placed_utilization\):'

# distance from each unit's registers to the nearest spare flip-flop
fast-spare-reach:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def)
	mkdir -p $(FAST_CHECKS)
	SPARE_REACH_DEF=$(FAST_FINAL)/demapper.def $(PNR_EXE) -no_init -exit -threads 2 scripts/spare_reach.tcl \
	  > $(FAST_CHECKS)/spare_reach.log 2>&1 || { grep '^fail\|ERROR' $(FAST_CHECKS)/spare_reach.log; exit 1; }
	grep -v '^\[INFO\|^read \|^generated-by' $(FAST_CHECKS)/spare_reach.log

# The spare audit must refuse a spare input on a logic net, and both the
# audit and the reach a layout without spares.
fast-spare-cases:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def)
	mkdir -p $(FAST_CHECKS)
	SPARE_CASE_IN=$(FAST_FINAL)/demapper.def SPARE_CASE_OUT=$(FAST_CHECKS)/spare_on_logic.def \
	  $(FAST_CHECK) tests/cases/spare_on_logic.tcl > $(FAST_CHECKS)/spare_on_logic.log 2>&1
	! CHECK_DEF=$(FAST_CHECKS)/spare_on_logic.def $(FAST_FLOORPLAN) > $(FAST_CHECKS)/check_floorplan_spare.log 2>&1
	grep '^fail spares' $(FAST_CHECKS)/check_floorplan_spare.log
	FAST_CASE_IN=$(FAST_FINAL)/demapper.def FAST_CASE_OUT=$(FAST_CHECKS)/no_spares.def \
	  $(FAST_CHECK) tests/cases/fast_no_spares.tcl > $(FAST_CHECKS)/no_spares.log 2>&1
	grep '^spare case' $(FAST_CHECKS)/no_spares.log
	! CHECK_DEF=$(FAST_CHECKS)/no_spares.def $(FAST_FLOORPLAN) > $(FAST_CHECKS)/check_floorplan_none.log 2>&1
	grep '^fail spares' $(FAST_CHECKS)/check_floorplan_none.log
	! SPARE_REACH_DEF=$(FAST_CHECKS)/no_spares.def $(PNR_EXE) -no_init -exit -threads 2 scripts/spare_reach.tcl \
	  > $(FAST_CHECKS)/spare_reach_none.log 2>&1
	grep '^fail' $(FAST_CHECKS)/spare_reach_none.log

# lead and slew of the 32 gated macro clock pins, one corner a session with
# one thread each
FAST_MACRO_CLOCK_PINS = $(FAST_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/macro_clock_pins.tcl
fast-macro-clock-pins:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc)
	$(FAST_MACRO_CLOCK_PINS) RUN_LOG_NAME_STEM=macro_clock_pins

# A clock gate of a macro pin with its clock pin open must be refused. The
# case writes its own logs, figures and report.
FAST_MACRO_CASE := $(FAST_CHECKS_PATH)/macro_clock_open
fast-macro-clock-pins-cases:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def $(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.sdc)
	mkdir -p $(FAST_MACRO_CASE)
	FAST_CASE_IN=$(FAST_FINAL)/demapper.def FAST_CASE_OUT=$(FAST_MACRO_CASE)/demapper.def \
	  $(FAST_CHECK) tests/cases/fast_macro_clock_open.tcl > $(FAST_MACRO_CASE)/case.log 2>&1
	grep '^macro case' $(FAST_MACRO_CASE)/case.log
	! $(FAST_MACRO_CLOCK_PINS) RUN_LOG_NAME_STEM=macro_clock_pins MACRO_CLOCK_PINS_DEF=$(FAST_MACRO_CASE)/demapper.def \
	  LOG_DIR=$(FAST_MACRO_CASE) OBJECTS_DIR=$(FAST_MACRO_CASE) REPORTS_DIR=$(FAST_MACRO_CASE) \
	  > $(FAST_MACRO_CASE)/run.log 2>&1
	grep 'no clock on its CLK pin' $(FAST_MACRO_CASE)/run.log
	grep 'FLW-0921' $(FAST_MACRO_CASE)/run.log

# hold buffers by the register group that they feed
fast-hold-buffers:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb)
	$(FAST_FLOW) NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers

# a hold buffer whose output is left open must be refused
fast-hold-buffers-cases:
	@$(call fast_inputs,$(FAST_RESULTS)/6_final.odb)
	mkdir -p $(FAST_CHECKS)
	! HOLD_DB=$(FAST_RESULTS)/6_final.odb $(FAST_CHECK) tests/cases/fast_hold_open.tcl \
	  > $(FAST_CHECKS)/hold_buffers_open.log 2>&1
	grep '^hold case' $(FAST_CHECKS)/hold_buffers_open.log
	grep '^fail 1 hold buffers reach no register' $(FAST_CHECKS)/hold_buffers_open.log

# Hand-off views of the grade, with its own constraints for shift and the
# pcs_* pins of the ECO revision. views.mk writes each corner's Liberty view
# in a session with that corner alone. The views rules name the routed
# database as a prerequisite, so -o keeps it from being made again, and the
# views are written anew on every run.
FAST_VIEWS := $(FAST_DIR)/views
FAST_VIEWS_INPUTS := $(addprefix $(FAST_RESULTS)/6_final.,odb def sdc gds)
fast-views:
	@$(call fast_inputs,$(FAST_VIEWS_INPUTS))
	rm -rf $(FAST_VIEWS)
	$(MAKE) $(addprefix -o ,$(FAST_VIEWS_INPUTS)) views-revision \
	  VIEWS_DB=$(FAST_RESULTS)/6_final.odb VIEWS_SDC=$(FAST_RESULTS)/6_final.sdc VIEWS_GDS=$(FAST_RESULTS)/6_final.gds \
	  VIEWS_OUT=$(FAST_VIEWS) VIEWS_MODE=func_fast VIEWS_THREADS=3 VIEWS_EDGE=$(VIEWS_ECO_EDGE) \
	  VIEWS_CONSTRAINTS=$(FAST_SRC)/constraints

# the grade's LEF must fail against the base's pin edge
fast-views-cases:
	@$(call fast_inputs,$(addprefix $(FAST_VIEWS)/,demapper.v demapper.lef demapper_slow.lib))
	mkdir -p $(FAST_CHECKS)
	! python3 scripts/check_views.py --netlist $(FAST_VIEWS)/demapper.v --lef $(FAST_VIEWS)/demapper.lef \
	  --lib $(FAST_VIEWS)/demapper_slow.lib --edge $(VIEWS_EDGE) > $(FAST_CHECKS)/views_edge_bad.log 2>&1
	grep '^fail edge' $(FAST_CHECKS)/views_edge_bad.log

# Static drop with each bump fed at one point, as ir-points does for the
# base. Only one sign-off run may go at a time.
FAST_SIGNOFF_CONFIG ?= signoff/demapper_fast.toml
FAST_IR_POINTS_DIR := $(FAST_DIR)/ir_points
fast-ir-points:
	@$(call fast_inputs,$(FAST_FINAL)/demapper.def $(FAST_FINAL)/demapper.gds)
	mkdir -p $(FAST_IR_POINTS_DIR)
	python3 scripts/point_feed.py $(IR_POINTS_BUMPS) $(FAST_SIGNOFF_CONFIG) > $(FAST_IR_POINTS_DIR)/points.toml
	sed 's|"build/fast/|"$(FAST_DIR)/|g' $(FAST_IR_POINTS_DIR)/points.toml > $(FAST_IR_POINTS_DIR)/demapper_fast.toml
	signoff run $(FAST_IR_POINTS_DIR)/demapper_fast.toml -j $(SIGNOFF_THREADS) --only power,ir \
	  --out build/signoff/demapper_fast-points
