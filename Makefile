#------------------------------------------------------------------------------
# Makefile    Carport-SEQ build, test and sign-off
#------------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(ROOT)/build
CONFIG  := signoff/carport_seq.toml
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all test ci vectors vectors-check bench mutants coverage early signoff clean

all: route

include flow/flow.mk
include scripts/sim_checks.mk

#------------------------------------------------------------------------------
# Testbench data
#------------------------------------------------------------------------------

vectors:
	python3 model/gen_vectors.py

vectors-check:
	python3 model/gen_vectors.py --check

#------------------------------------------------------------------------------
# Sign-off runs
#------------------------------------------------------------------------------

# Each partial run gets its own folder, because a run empties its folder.
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out $(BUILD)/signoff/coverage

early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $< --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff/carport_seq

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# CI takes the flow through global placement and scan stitching only, and
# holds that database to the floorplan targets and the constraints.
CI_DB := $(FLOW_BUILD)/3_2_scan_chains.odb

test: ci

ci: vectors-check mutants reset-xcheck reset-xcheck-bad
	$(MAKE) PLACED_DB=$(CI_DB) early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)/*
