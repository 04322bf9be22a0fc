# Pumori-SDE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
CONFIG := signoff/pumori_sde.toml
SIGNOFF := signoff run $(CONFIG)
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

.PHONY: all ci bench bench-lanes rtl-checks early early-global check-global check-global-fails signoff record clean

all: views

# Lock, design and bench checks on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Dense rate test on a copy of the RTL at another lane count
BENCH_LANES ?= 10
bench-lanes:
	LANES=$(BENCH_LANES) scripts/bench_lanes.sh

# Bench, coverage, fault and mutant checks together, as CI runs them
rtl-checks:
	$(SIGNOFF) --only lock,design,bench,coverage,faults,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

# Physical flow
include flow/flow.mk

GLOBAL_ODB := $(FLOW_DIR)/3_2_stitch.odb

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) -j $(SIGNOFF_CORES)

early-global: $(GLOBAL_ODB)
	$(SIGNOFF) --early $(GLOBAL_ODB) -j $(SIGNOFF_CORES)

# Floorplan and scan targets on the globally placed, stitched database
check-global: $(GLOBAL_ODB)
	PLACED_DB=$(GLOBAL_ODB) $(check_floorplan)

check-global-fails: $(GLOBAL_ODB)
	@mkdir -p $(FLOW_DIR)/bad
	PLACED_DB=$(GLOBAL_ODB) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -no_splash -exit flow/flip_macro.tcl
	@if PLACED_DB=$(FLOW_DIR)/bad/3_3_flipped.odb $(check_floorplan) > $(FLOW_DIR)/bad/check.log 2>&1; then \
		echo "check-global-fails: FAIL, the check passed a flipped macro"; exit 1; fi
	@grep -q "VIOLATION lb_left1 is MY, planned R0" $(FLOW_DIR)/bad/check.log
	@echo "check-global-fails: PASS, the check failed on the flipped macro"

# Test command of the project
ci: rtl-checks bench-lanes early-global check-global check-global-fails

# Own checks on the final database
include scripts/own.mk

# Full sign-off: every stage to GDS and the hand-off views, then the command's
# checks and the project's own scripts, going on past a failure of either.
# SIGNOFF_ARGS=--record renews runs/signoff.csv in the same run.
signoff: views
	status=0; $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own || status=1; exit $$status

# Sign-off run that renews runs/signoff.csv
record: views
	$(SIGNOFF) -j $(SIGNOFF_CORES) --record

clean:
	rm -rf build/flow build/signoff
