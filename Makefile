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

# Release 1.3 of the ECO revision: its RTL, bench and constraint changes are
# patches, applied here to a copy of the frozen sources.
STATUS_DIR := build/status
STATUS_SRC := $(STATUS_DIR)/src
STATUS_PATCHES := $(addprefix eco/status/,rtl.patch snapshot_assertion.patch constraints.patch tb.patch)
STATUS_SOURCES := design.json eco/status/design_json.py $(STATUS_PATCHES) \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv constraints/*.sdc)

.PHONY: status-src
status-src: $(STATUS_DIR)/design.json
$(STATUS_DIR)/design.json: $(STATUS_SOURCES)
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl tb model constraints $(STATUS_SRC)/
	for patch in $(STATUS_PATCHES); do patch -s -d $(STATUS_SRC) -p1 < $$patch || exit 1; done
	python3 eco/status/design_json.py design.json $(STATUS_SRC) > $@

# synthesis of the patched RTL, the metal-only change and its checks
-include tools/status.mk
-include tools/status_checks.mk

# Release 2.0, the speed grade at 1.336 GHz, laid out anew from the RTL of
# release 1.3: its own patched copy, constraints and design.json.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(addprefix eco/status/,rtl.patch snapshot_assertion.patch tb.patch)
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
bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench

# Every level from the checkout to GDS, the ECO included, then the sign-off
# command on each and the project's own scripts. Run it as make -k signoff,
# so that one failure does not hide the others. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and SIGNOFF_THREADS sets the command's cores
# without changing the threads of synthesis.
ECO_CONFIG ?= signoff/demapper_eco.toml
STATUS_CONFIG ?= signoff/demapper_status.toml
FAST_SIGNOFF_CONFIG ?= signoff/demapper_fast.toml
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-eco signoff-status signoff-fast signoff-scripts
signoff: signoff-fast signoff-base signoff-eco signoff-status signoff-scripts

# one whole sign-off run at a time, and a failed base does not stop the ECO
.NOTPARALLEL: signoff

signoff-base: layout
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-eco: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-status: status status-synth
	signoff run $(STATUS_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# the grade's pins are held against the routed ECO 1.3 database
signoff-fast: fast-layout fast-synth status
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-scripts: layout eco status fast-layout
	$(MAKE) xsim XSIM_ARGS=+test=line_reset
	$(MAKE) xsim-cases
	$(MAKE) scan-flush scan-flush-cases port-registers
	$(MAKE) check-reset-fanout RESET_FANOUT_DEF=$(PNR_FINAL)/demapper.def
	$(MAKE) check-reset-fanout-cases
	$(MAKE) eco-check eco-check-cases eco-port-registers
	$(MAKE) spare-cases spare-reach
	$(MAKE) spare-reach SPARE_REACH_DEF=build/eco/final/demapper.def
	$(MAKE) macro-clock-pins eco-macro-clock-pins hold-buffers
	$(MAKE) views check-views-edge-cases
	$(MAKE) status-xsim status-xsim-cases status-scan-flush status-port-registers status-eco-check status-paths
	$(MAKE) status-check-floorplan status-check-reset-fanout status-check-constraints status-check-cases
	$(MAKE) views-status
	$(MAKE) fast-scan-flush fast-scan-flush-cases fast-xsim fast-xsim-cases
	$(MAKE) fast-port-registers fast-port-registers-cases
	$(MAKE) fast-check-reset-fanout fast-check-reset-fanout-cases fast-check-constraints fast-check-constraints-cases
	$(MAKE) fast-pin-check fast-pin-check-cases fast-check-floorplan fast-spare-reach fast-spare-cases
	$(MAKE) fast-macro-clock-pins fast-macro-clock-pins-cases fast-hold-buffers fast-hold-buffers-cases
	$(MAKE) fast-views fast-views-cases fast-ir-points

# Static drop of the routed base with each bump fed at one point on its
# nearest strap instead of over a 12 um pad, for comparison with the pad
# model of the sign-off configuration.
IR_POINTS_DIR := build/ir_points
IR_POINTS_BUMPS := --bumps VDD=25,75,125,175 --bumps VSS=0,50,100,150
.PHONY: ir-points
ir-points: layout
	mkdir -p $(IR_POINTS_DIR)
	python3 scripts/point_feed.py $(IR_POINTS_BUMPS) $(CONFIG) > $(IR_POINTS_DIR)/demapper.toml
	signoff run $(IR_POINTS_DIR)/demapper.toml -j $(SIGNOFF_THREADS) --only power,ir --out build/signoff/demapper-points

early:
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

# landing checks, as CI runs them
.PHONY: check
check:
	scripts/ci_checks.sh
