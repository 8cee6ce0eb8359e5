# Checks of the status layout with the spares that it takes into use. This
# file must be read after tools/status.mk.
STATUS_CHECKS := $(CURDIR)/$(STATUS_DIR)/checks
STATUS_SHORT_LIST := $(CURDIR)/tests/cases/status_spares_short.txt
STATUS_CHECK = $(PNR_EXE) -no_init -exit -threads 3

.PHONY: status-check-floorplan status-check-reset-fanout status-check-constraints status-check-cases

# The routed layout holds fill cells and the ECO's pins, so the utilization
# and pin lines fail by design. Every other line must pass.
status-check-floorplan: $(STATUS_FINAL)/demapper.def
	mkdir -p $(STATUS_CHECKS)
	SPARES_IN_USE=$(STATUS_LIST) CHECK_DEF=$(STATUS_FINAL)/demapper.def CHECK_CONFIG=$(PNR_CONFIG) \
	  $(STATUS_CHECK) scripts/check_floorplan.tcl > $(STATUS_CHECKS)/check_floorplan.log 2>&1 || true
	grep '^pass\|^fail\|checks failed' $(STATUS_CHECKS)/check_floorplan.log
	grep -q '^pass spares' $(STATUS_CHECKS)/check_floorplan.log
	grep -q '^pass scan_swap' $(STATUS_CHECKS)/check_floorplan.log
	grep -q '^pass scan_chains' $(STATUS_CHECKS)/check_floorplan.log
	! grep '^fail' $(STATUS_CHECKS)/check_floorplan.log | grep -v '^fail \(utilization\|placed_utilization\|pins\):'

status-check-reset-fanout: $(STATUS_FINAL)/demapper.def
	mkdir -p $(STATUS_CHECKS)
	SPARES_IN_USE=$(STATUS_LIST) CHECK_DEF=$(STATUS_FINAL)/demapper.def \
	  $(STATUS_CHECK) scripts/check_reset_fanout.tcl > $(STATUS_CHECKS)/check_reset_fanout.log 2>&1 \
	  || (grep '^fail' $(STATUS_CHECKS)/check_reset_fanout.log; false)
	grep '^pass\|^fail\|checks' $(STATUS_CHECKS)/check_reset_fanout.log | grep -v '^pass loads/' || true

# the constraint check of the flow, run on the routed database with the status constraints
STATUS_CONSTRAINTS = $(STATUS_FLOW) NUM_CORES=3 LOG_DIR=$(STATUS_CHECKS) CHECK_SCRIPTS_DIR=$(CURDIR)/flow \
  run RUN_SCRIPT=$(CURDIR)/tests/cases/status_constraints.tcl
status-check-constraints: $(STATUS_RESULTS)/6_final.def
	mkdir -p $(STATUS_CHECKS)
	SPARES_IN_USE=$(STATUS_LIST) $(STATUS_CONSTRAINTS) RUN_LOG_NAME_STEM=check_constraints \
	  > $(STATUS_CHECKS)/check_constraints_run.log 2>&1 \
	  || (grep 'FLW-08\|ERROR' $(STATUS_CHECKS)/check_constraints.log; false)
	grep 'FLW-083' $(STATUS_CHECKS)/check_constraints.log

# Each check must refuse the layout with a spare in use left off the list.
# The constraint check must also refuse an idle spare flop put on the list,
# whose tied clock is then a design cell's, and the reset fan-out check a
# catch with its set pin on the uninverted line reset or its output on a
# second gate.
STATUS_CATCH_CASE = STATUS_CASE_IN=$(STATUS_FINAL)/demapper.def $(STATUS_CHECK) tests/cases/status_catch.tcl
status-check-cases: $(STATUS_FINAL)/demapper.def $(STATUS_RESULTS)/6_final.def
	mkdir -p $(STATUS_CHECKS)
	! SPARES_IN_USE=$(STATUS_SHORT_LIST) CHECK_DEF=$(STATUS_FINAL)/demapper.def CHECK_CONFIG=$(PNR_CONFIG) \
	  $(STATUS_CHECK) scripts/check_floorplan.tcl > $(STATUS_CHECKS)/check_floorplan_short.log 2>&1
	grep '^fail spares' $(STATUS_CHECKS)/check_floorplan_short.log
	! SPARES_IN_USE=$(STATUS_SHORT_LIST) CHECK_DEF=$(STATUS_FINAL)/demapper.def \
	  $(STATUS_CHECK) scripts/check_reset_fanout.tcl > $(STATUS_CHECKS)/check_reset_fanout_short.log 2>&1
	grep '^fail spares' $(STATUS_CHECKS)/check_reset_fanout_short.log
	! SPARES_IN_USE=$(STATUS_SHORT_LIST) $(STATUS_CONSTRAINTS) RUN_LOG_NAME_STEM=check_constraints_short \
	  > $(STATUS_CHECKS)/check_constraints_short_run.log 2>&1
	grep 'FLW-0834' $(STATUS_CHECKS)/check_constraints_short.log
	! SPARES_IN_USE=$(CURDIR)/tests/cases/status_spares_extra.txt $(STATUS_CONSTRAINTS) \
	  RUN_LOG_NAME_STEM=check_constraints_extra > $(STATUS_CHECKS)/check_constraints_extra_run.log 2>&1
	grep 'FLW-0832' $(STATUS_CHECKS)/check_constraints_extra.log
	for case in set output; do \
	  STATUS_CASE=$$case STATUS_CASE_OUT=$(STATUS_CHECKS)/catch_$$case.def $(STATUS_CATCH_CASE) \
	    > $(STATUS_CHECKS)/catch_$$case.log 2>&1 || exit 1; \
	  grep '^status case' $(STATUS_CHECKS)/catch_$$case.log; \
	  ! SPARES_IN_USE=$(STATUS_LIST) CHECK_DEF=$(STATUS_CHECKS)/catch_$$case.def \
	    $(STATUS_CHECK) scripts/check_reset_fanout.tcl > $(STATUS_CHECKS)/check_reset_fanout_$$case.log 2>&1 \
	    || exit 1; \
	  grep '^fail catch' $(STATUS_CHECKS)/check_reset_fanout_$$case.log || exit 1; \
	done
