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

# sign-off
EARLY_INPUT ?= build/synth/demapper.v

.PHONY: bench signoff early
bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench

signoff:
	signoff run $(CONFIG) -j $(THREADS)

early:
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

# landing checks, as CI runs them
.PHONY: check
check:
	scripts/ci_checks.sh
