CONFIG ?= signoff/demapper.toml
THREADS ?= 3

.PHONY: all
all: synth

# synthesis, equivalence and four-state simulation
include tools/synth.mk

# floorplan, placement and routing
-include tools/pnr.mk

# hand-off views of a routed database
-include tools/views.mk

# top-level timing ECO on the routed base
-include tools/eco.mk

# The bench of the base and ECO revisions is the locked testbench with the
# release 1.3 patches (the short line reset run and the snapshot assertion),
# applied here to a copy of the sources.
SRC_DIR := build/src
BENCH_PATCHES := $(addprefix eco/status/,snapshot_assertion.patch tb.patch)
SRC_SOURCES := design.json scripts/design_copy.py $(BENCH_PATCHES) \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)

.PHONY: src
src: $(SRC_DIR)/design.json
$(SRC_DIR)/design.json: $(SRC_SOURCES)
	rm -rf $(SRC_DIR)
	mkdir -p $(SRC_DIR)
	cp -r rtl tb model $(SRC_DIR)/
	for patch in $(BENCH_PATCHES); do patch -s -d $(SRC_DIR) -p1 < $$patch || exit 1; done
	python3 scripts/design_copy.py design.json $(SRC_DIR) > $@

# Release 2.0, the speed grade at 1.336 GHz, laid out anew: its own copy of
# the sources with the bench patches, constraints and design.json.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(BENCH_PATCHES)
FAST_SOURCES := design.json fast/design_json.py $(FAST_PATCHES) $(wildcard fast/constraints/*.sdc) \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)

.PHONY: fast-src
fast-src: $(FAST_DIR)/design.json
$(FAST_DIR)/design.json: $(FAST_SOURCES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)/constraints
	cp -r rtl tb model $(FAST_SRC)/
	cp fast/constraints/*.sdc $(FAST_SRC)/constraints/
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST_SRC) -p1 < $$patch || exit 1; done
	python3 fast/design_json.py design.json $(FAST_SRC) > $@

# synthesis, layout and checks of the speed grade
-include tools/fast.mk
-include tools/fast_checks.mk

# sign-off
EARLY_INPUT ?= build/synth/demapper.v

.PHONY: bench signoff early
bench: src
	signoff run $(CONFIG) -j $(THREADS) --only design,bench

# Every level from the checkout to GDS, the ECO included, then the sign-off
# command on each and the project's own scripts. Run it as make -k signoff,
# so that one failure does not hide the others. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and SIGNOFF_THREADS sets the command's cores
# without changing the threads of synthesis.
ECO_CONFIG ?= signoff/demapper_eco.toml
FAST_SIGNOFF_CONFIG ?= signoff/demapper_fast.toml
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-eco signoff-fast signoff-scripts
signoff: signoff-fast signoff-base signoff-eco signoff-scripts

# one whole sign-off run at a time, and a failed base does not stop the ECO
.NOTPARALLEL: signoff

signoff-base: layout src
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-eco: eco src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# the grade's pins are held against the routed ECO database
signoff-fast: fast-layout fast-synth eco
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-scripts: layout eco fast-layout
	$(MAKE) xsim-handshake xsim-cases xsim-handshake-cases
	$(MAKE) scan-flush scan-flush-cases port-registers
	$(MAKE) check-reset-fanout catch-cases RESET_FANOUT_DEF=$(PNR_FINAL)/demapper.def
	$(MAKE) check-reset-fanout-cases
	$(MAKE) eco-check eco-check-cases eco-port-registers
	$(MAKE) spare-cases spare-reach
	$(MAKE) spare-reach SPARE_REACH_DEF=build/eco/final/demapper.def
	$(MAKE) macro-clock-pins eco-macro-clock-pins hold-buffers
	$(MAKE) views check-views-edge-cases
	$(MAKE) fast-scan-flush fast-scan-flush-cases fast-xsim fast-xsim-cases
	$(MAKE) fast-port-registers fast-port-registers-cases
	$(MAKE) fast-check-reset-fanout fast-check-reset-fanout-cases fast-check-constraints fast-check-constraints-cases
	$(MAKE) fast-pin-check fast-pin-check-cases fast-check-floorplan fast-spare-reach fast-spare-cases
	$(MAKE) fast-macro-clock-pins fast-macro-clock-pins-cases fast-hold-buffers fast-hold-buffers-cases
	$(MAKE) fast-views fast-views-cases fast-ir-points
	$(MAKE) ir-points eco-ir-points

# Static drop of the routed base and ECO revision with each bump fed at one
# point on its nearest strap instead of over a 12 um pad, for comparison
# with the pad model of the sign-off configurations.
IR_POINTS_DIR := build/ir_points
IR_POINTS_BUMPS := --bumps VDD=25,75,125,175 --bumps VSS=0,50,100,150
.PHONY: ir-points eco-ir-points
ir-points: layout src
	mkdir -p $(IR_POINTS_DIR)
	python3 scripts/point_feed.py $(IR_POINTS_BUMPS) $(CONFIG) > $(IR_POINTS_DIR)/demapper.toml
	signoff run $(IR_POINTS_DIR)/demapper.toml -j $(SIGNOFF_THREADS) --only power,ir --out build/signoff/demapper-points

eco-ir-points: eco src
	mkdir -p $(IR_POINTS_DIR)
	python3 scripts/point_feed.py $(IR_POINTS_BUMPS) $(ECO_CONFIG) > $(IR_POINTS_DIR)/demapper_eco.toml
	signoff run $(IR_POINTS_DIR)/demapper_eco.toml -j $(SIGNOFF_THREADS) --only power,ir --out build/signoff/demapper_eco-points

early: src
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

# landing checks, as CI runs them
.PHONY: check
check:
	scripts/ci_checks.sh
