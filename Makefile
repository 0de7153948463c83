#------------------------------------------------------------------------------
# Makefile    Carport-SEQ build, test and sign-off
#------------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(ROOT)/build
CONFIG  := signoff/carport_seq.toml
ECO_CONFIG := signoff/carport_seq_eco.toml
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all test ci vectors vectors-check bench mutants coverage early signoff signoff-frozen signoff-eco own-checks \
        check-floorplan-final congestion-map clean

all: route

include flow/flow.mk
include eco/eco.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/gating.mk

# The ECO starts from the flow's final database unless another is given
ifeq ($(ECO_START_DB),$(FINAL_DB))
$(ECO_BUILD)/1_start.hash: $(FINAL_DB) $(FINAL_SPEF)
endif

# The views wait for the flow and the ECO without depending on their files
VIEWS_FROZEN_AFTER := route
VIEWS_ECO_AFTER    := eco
include flow/views.mk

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

# The whole sign-off and the project's own checks of the frozen level, and
# the ECO under the updated kit followed by the same of the ECO level. The
# two start together once the frozen database is routed, since the ECO reads
# only that database. Each step runs even when the one before failed, and
# the target fails if any did. Both sign-off runs write their main figures
# to runs/signoff.csv (--record), which is committed with the run's record;
# the ECO level's run starts an hour or more after the frozen level's has
# ended, so the two never write it at once.
signoff: route
	$(MAKE) --no-print-directory -k -j2 signoff-frozen signoff-eco

signoff-frozen: route
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out $(BUILD)/signoff/carport_seq || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-eco: route
	status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --record --out $(BUILD)/signoff/carport_seq_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

OWN_CHECKS := check-floorplan-final hold-share hold-share-bad clock-tree clock-tree-bad \
              stage-slack stage-slack-bad scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad

own-checks: route
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

check-floorplan-final: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# Read, transport and request stages of the SRAM paths (review R2, R10)
STAGE_SLACK = $(OPENROAD) -exit -no_init -threads 3 $(ROOT)/scripts/stage_slack.tcl

stage-slack:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(SPEF_SLOW) $(STAGE_SLACK) > $(CHECKS_BUILD)/stage_slack.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|FAIL|STAGE)" $(CHECKS_BUILD)/stage_slack.log; exit $$status

# The renamed step registers must leave the transport stage without a path.
stage-slack-bad:
	@mkdir -p $(CHECK_CASES)
	CASE_INPUT=$(FINAL_DB) CASE_OUTPUT=$(CHECK_CASES)/step_renamed.odb \
	  $(OPENROAD) -exit -no_init $(ROOT)/tests/cases/stage_slack_renamed.tcl
	CHECK_DB=$(CHECK_CASES)/step_renamed.odb CHECK_SPEF=$(SPEF_SLOW) $(STAGE_SLACK) \
	  > $(CHECK_CASES)/step_renamed.log 2>&1; test $$? -eq 1
	grep "^FAIL  transport step: no path" $(CHECK_CASES)/step_renamed.log
	@echo "stage-slack-bad: the bad case failed as expected"

# Guide density of the global routes, before and after the clock trees
congestion-map: $(ROUTE_CHECK_DB) $(FLOW_BUILD)/5_1_global_route.odb
	python3 scripts/congestion_map.py $(FLOW_BUILD)/reports/3_5_route_check.guide \
	  runs/congestion_placed.png --die 3266.46 2050.88 --scale 1
	python3 scripts/congestion_map.py $(FLOW_BUILD)/reports/5_1_global_route.guide \
	  runs/congestion_routed.png --die 3266.46 2050.88 --scale 1

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# CI takes the flow through global placement and scan stitching only, and
# holds that database to the floorplan targets and the constraints.
CI_DB := $(FLOW_BUILD)/3_2_scan_chains.odb

test: ci

ci: vectors-check mutants reset-xcheck reset-xcheck-bad gate-proof gate-proof-bad
	$(MAKE) PLACED_DB=$(CI_DB) early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)/*
