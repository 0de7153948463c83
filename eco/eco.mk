#------------------------------------------------------------------------------
# eco.mk    ECO of the frozen database under the updated kit
#------------------------------------------------------------------------------

ECO_ROOT            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BUILD           ?= $(BUILD)/eco
ECO_KIT             := $(ECO_BUILD)/kit
ECO_THREADS         ?= 10

# The frozen database and its parasitics. They are read, never made here.
ECO_START_DB        ?= $(FLOW_BUILD)/6_final.odb
ECO_START_SPEF_SLOW ?= $(FLOW_BUILD)/6_final.slow.spef
ECO_START_SPEF_FAST ?= $(FLOW_BUILD)/6_final.fast.spef

# Hold margin: the flow's and the sign-off's hold figures of run P8 differ by
# up to 7 ps, and the nets that the repair changes are only estimated there.
ECO_SETUP_MARGIN    ?= 0.05
ECO_HOLD_MARGIN     ?= 0.02

# Router limits for a trial: detailed-route iterations (empty for the
# router's own) and antenna rounds
ECO_ROUTE_ITERATIONS ?=
ECO_ANTENNA_ROUNDS   ?= 5

KIT_RULES_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_LIBERTY    := $(addprefix $(CELL_LIB_DIR)/sky130_fd_sc_hd__,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)
ECO_RULES       = $(ECO_KIT)/rules.openrcx.sky130A.$(1).calibre
ECO_KIT_FILES  := $(ECO_KIT)/dont_use.txt $(ECO_KIT)/layer_rc.tcl $(foreach corner,max nom min,$(call ECO_RULES,$(corner)))
ECO_SCRIPTS    := $(ECO_ROOT)/eco/setup.tcl $(ECO_ROOT)/flow/setup.tcl $(ECO_ROOT)/flow/detour.tcl $(ECO_ROOT)/flow/route_repair.tcl $(ECO_ROOT)/flow/route_retry.tcl \
                  $(ECO_ROOT)/eco/route_rounds.tcl $(ECO_ROOT)/eco/clock_balance.tcl $(ECO_ROOT)/flow/route_limits.tcl

# Sessions read the updated rules in place of the kit's.
ECO_ENV = FLOW_THREADS=$(ECO_THREADS) FLOW_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) \
          SLOW_RC_RULES=$(call ECO_RULES,max) FAST_RC_RULES=$(call ECO_RULES,min) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)

.PHONY: eco eco-kit eco-timing eco-checks eco-banned eco-banned-bad eco-frozen eco-frozen-bad eco-clean \
        eco-hold-share eco-clock-tree eco-scan-flush

eco: $(ECO_BUILD)/eco_final.gds $(ECO_BUILD)/eco_final.slow.spef $(ECO_BUILD)/eco_final.fast.spef

eco-clean:
	rm -rf $(ECO_BUILD)/*

#------------------------------------------------------------------------------
# Kit update
#------------------------------------------------------------------------------

eco-kit: $(ECO_KIT_FILES)

$(ECO_KIT)/kit.hash: $(ECO_ROOT)/eco/kit_update.py FORCE
	$(call content_hash,$(ECO_ROOT)/eco/kit_update.py $(KIT_LIBERTY) $(foreach corner,max nom min,$(KIT_RULES_DIR)/rules.openrcx.sky130A.$(corner).calibre),kit)

$(ECO_KIT_FILES) &: $(ECO_KIT)/kit.hash
	python3 $(ECO_ROOT)/eco/kit_update.py --liberty $(KIT_LIBERTY) --rules-dir $(KIT_RULES_DIR) --out $(ECO_KIT)

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

# eco_stage NAME, INPUT_DB, SCRIPT, SPEF_SLOW, SPEF_FAST, PREREQUISITES[,
# SETTINGS]: run SCRIPT on INPUT_DB and write NAME.odb. Inputs that are not ECO products are
# hashed but are no prerequisites, so that this file never remakes a flow
# stage. The thread count is part of the hash, since results follow it.
define eco_stage
$(ECO_BUILD)/$(1).hash: $(ECO_KIT_FILES) $(6) FORCE
	$$(call content_hash,$(2) $(4) $(5) $(3) $(ECO_SCRIPTS) $(SDC) $(ECO_KIT_FILES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(strip $(ECO_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(7)))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cd $(ECO_ROOT) && $(ECO_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_NAME=$(1) \
	  ECO_SPEF_SLOW=$(4) ECO_SPEF_FAST=$(5) \
	  /usr/bin/time -v -o $(ECO_BUILD)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(3) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(ECO_BUILD)/logs/$(1).time
endef

START_SLOW = $(ECO_BUILD)/1_start.slow.spef
START_FAST = $(ECO_BUILD)/1_start.fast.spef
eco_script = $(ECO_ROOT)/eco/$(1).tcl

$(eval $(call eco_stage,1_start,$(ECO_START_DB),$(call eco_script,start),$(ECO_START_SPEF_SLOW),$(ECO_START_SPEF_FAST)))
$(eval $(call eco_stage,2_replace,$(ECO_BUILD)/1_start.odb,$(call eco_script,replace),$(START_SLOW),$(START_FAST),$(ECO_BUILD)/1_start.odb $(START_SLOW) $(START_FAST)))
$(eval $(call eco_stage,3_repair,$(ECO_BUILD)/2_replace.odb,$(call eco_script,repair),$(START_SLOW),$(START_FAST),$(ECO_BUILD)/2_replace.odb $(START_SLOW) $(START_FAST)))
$(eval $(call eco_stage,4_route,$(ECO_BUILD)/3_repair.odb,$(call eco_script,route),,,$(ECO_BUILD)/3_repair.odb,iterations $(ECO_ROUTE_ITERATIONS) rounds $(ECO_ANTENNA_ROUNDS)))
$(eval $(call eco_stage,5_antenna,$(ECO_BUILD)/4_route.odb,$(call eco_script,antenna),,,$(ECO_BUILD)/4_route.odb,iterations $(ECO_ROUTE_ITERATIONS) rounds $(ECO_ANTENNA_ROUNDS)))
$(eval $(call eco_stage,6_fill,$(ECO_BUILD)/5_antenna.odb,$(ECO_ROOT)/flow/fill.tcl,,,$(ECO_BUILD)/5_antenna.odb))
$(eval $(call eco_stage,eco_final,$(ECO_BUILD)/6_fill.odb,$(ECO_ROOT)/flow/final.tcl,,,$(ECO_BUILD)/6_fill.odb))

#------------------------------------------------------------------------------
# Parasitics with the updated rules
#------------------------------------------------------------------------------

# eco_extract NAME, CORNER: the flow's extraction of NAME.odb at the corner
define eco_extract
.PRECIOUS: $(ECO_BUILD)/$(1).$(2).spef.hash

$(ECO_BUILD)/$(1).$(2).spef.hash: $(ECO_BUILD)/$(1).odb $(ECO_KIT_FILES) FORCE
	$$(call content_hash,$(ECO_BUILD)/$(1).odb $(ECO_ROOT)/flow/extract.tcl $(ECO_ROOT)/flow/setup.tcl $(SDC) $(ECO_KIT_FILES),$(2) $(ECO_THREADS))

$(ECO_BUILD)/$(1).$(2).spef: $(ECO_BUILD)/$(1).$(2).spef.hash
	@mkdir -p $(ECO_BUILD)/logs
	cd $(ECO_ROOT) && $(ECO_ENV) STAGE_INPUT=$(ECO_BUILD)/$(1).odb STAGE_OUTPUT=$$@ STAGE_NAME=$(1)_extract_$(2) \
	  EXTRACT_CORNER=$(2) /usr/bin/time -v -o $(ECO_BUILD)/logs/$(1)_extract_$(2).time \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/extract.tcl > $(ECO_BUILD)/logs/$(1)_extract_$(2).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(1)_extract_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach name,1_start eco_final,$(foreach corner,slow fast,$(eval $(call eco_extract,$(name),$(corner)))))

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------

# KLayout reads the LEF paths of its technology relative to the DEF, so the
# technology file is written beside the DEF.
$(ECO_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/eco_final.gds.hash: $(ECO_BUILD)/eco_final.odb FORCE
	$(call content_hash,$(ECO_BUILD)/eco_final.def $(CELL_GDS) $(SRAM_GDS),gds)

$(ECO_BUILD)/eco_final.gds: $(ECO_BUILD)/eco_final.gds.hash $(ECO_BUILD)/klayout.lyt
	cd $(ECO_BUILD) && klayout -zz -rd design_name=carport_seq -rd in_def=eco_final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=eco_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/eco_final_gds.log 2>&1 \
	  || { tail -20 logs/eco_final_gds.log; rm -f $@; exit 1; }
	@grep -q "All LEF cells have matching" $(ECO_BUILD)/logs/eco_final_gds.log

#------------------------------------------------------------------------------
# Timing before and after
#------------------------------------------------------------------------------

ECO_TIMING = FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) $(ECO_ROOT)/eco/timing.tcl

# eco_timing SET, DB, SPEF_SLOW, SPEF_FAST, MODE, PREREQUISITES: one mode at
# both corners, each corner in a session of its own
define eco_timing
$(ECO_BUILD)/reports/timing_$(1)_$(5).log: $(ECO_ROOT)/eco/timing.tcl $(6)
	@mkdir -p $(ECO_BUILD)/reports
	cd $(ECO_ROOT) && TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_CORNER=slow SIGNOFF_MODE=$(5) \
	  $(ECO_TIMING) > $$@.slow 2>&1 || { tail -5 $$@.slow; exit 1; }
	cd $(ECO_ROOT) && TIMING_DB=$(2) TIMING_SPEF=$(4) TIMING_CORNER=fast SIGNOFF_MODE=$(5) \
	  $(ECO_TIMING) > $$@.fast 2>&1 || { tail -5 $$@.fast; exit 1; }
	cat $$@.slow $$@.fast | grep -E "^(timing|tree|annotation|electrical):" > $$@
endef

START_DB = $(ECO_BUILD)/1_start.odb
FINAL_SLOW = $(ECO_BUILD)/eco_final.slow.spef
FINAL_FAST = $(ECO_BUILD)/eco_final.fast.spef

# Frozen database under the old and the new rules, and the ECO result
$(eval $(call eco_timing,frozen_old_rules,$(START_DB),$(ECO_START_SPEF_SLOW),$(ECO_START_SPEF_FAST),func,$(START_DB)))
$(foreach mode,func shift,$(eval $(call eco_timing,before,$(START_DB),$(START_SLOW),$(START_FAST),$(mode),$(START_DB) $(START_SLOW) $(START_FAST))))
$(foreach mode,func shift,$(eval $(call eco_timing,after,$(ECO_BUILD)/eco_final.odb,$(FINAL_SLOW),$(FINAL_FAST),$(mode),$(ECO_BUILD)/eco_final.odb $(FINAL_SLOW) $(FINAL_FAST))))

eco-timing: $(foreach set,before after,$(foreach mode,func shift,$(ECO_BUILD)/reports/timing_$(set)_$(mode).log)) \
            $(ECO_BUILD)/reports/timing_frozen_old_rules_func.log
	@cat $^

#------------------------------------------------------------------------------
# Own checks of the ECO level
#------------------------------------------------------------------------------

ECO_FINAL_DB ?= $(ECO_BUILD)/eco_final.odb
ECO_CHECKS   := $(ECO_BUILD)/checks
ECO_CASES    := $(ECO_CHECKS)/cases

BANNED_CHECK = $(OPENROAD) -exit -no_init -threads 1 $(ECO_ROOT)/scripts/eco_banned.tcl
FROZEN_CHECK = $(OPENROAD) -exit -no_init -threads 1 $(ECO_ROOT)/scripts/eco_frozen.tcl
ECO_CASE     = $(OPENROAD) -exit -no_init -threads 1

# Every check runs before the target fails, so all are reported.
eco-checks:
	status=0; \
	for check in eco-banned eco-banned-bad eco-frozen eco-frozen-bad eco-hold-share eco-clock-tree eco-scan-flush; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

eco-banned: $(ECO_FINAL_DB) $(ECO_KIT)/dont_use.txt
	@mkdir -p $(ECO_CHECKS)
	@CHECK_DB=$(ECO_FINAL_DB) BANNED_LIST=$(ECO_KIT)/dont_use.txt $(BANNED_CHECK) > $(ECO_CHECKS)/banned.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|FIGURE)" $(ECO_CHECKS)/banned.log; exit $$status

# The check must name the one swapped mux2_1 and exit 1, not 2.
eco-banned-bad: $(ECO_FINAL_DB) $(ECO_KIT)/dont_use.txt
	@mkdir -p $(ECO_CASES)
	CASE_INPUT=$(ECO_FINAL_DB) CASE_OUTPUT=$(ECO_CASES)/banned_mux2.odb \
	  $(ECO_CASE) $(ECO_ROOT)/tests/cases/eco_banned_mux2.tcl
	CHECK_DB=$(ECO_CASES)/banned_mux2.odb BANNED_LIST=$(ECO_KIT)/dont_use.txt $(BANNED_CHECK) \
	  > $(ECO_CASES)/banned_mux2.log 2>&1; test $$? -eq 1
	grep "^FAIL  sky130_fd_sc_hd__mux2_1: 1 instances" $(ECO_CASES)/banned_mux2.log
	@echo "eco-banned-bad: the bad case failed as expected"

eco-frozen: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECKS)
	@FROZEN_DB=$(ECO_START_DB) ECO_DB=$(ECO_FINAL_DB) $(FROZEN_CHECK) > $(ECO_CHECKS)/frozen.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR| )" $(ECO_CHECKS)/frozen.log; exit $$status

# Both the moved SRAM and the missing strap must fail, with exit 1.
eco-frozen-bad: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CASES)
	CASE_INPUT=$(ECO_FINAL_DB) CASE_OUTPUT=$(ECO_CASES)/frozen_moved.odb \
	  $(ECO_CASE) $(ECO_ROOT)/tests/cases/eco_frozen_moved.tcl
	FROZEN_DB=$(ECO_START_DB) ECO_DB=$(ECO_CASES)/frozen_moved.odb $(FROZEN_CHECK) \
	  > $(ECO_CASES)/frozen_moved.log 2>&1; test $$? -eq 1
	grep "^FAIL  macro places and orientations: 1 changed or missing, 1 changed or added" $(ECO_CASES)/frozen_moved.log
	grep "^FAIL  power grid special-wire shapes: 1 changed or missing, 0 changed or added" $(ECO_CASES)/frozen_moved.log
	@echo "eco-frozen-bad: the bad case failed as expected"

# Hold-buffer share, clock trees and scan flush of the ECO level, by the
# frozen level's scripts, whose bad cases run there. The trees are read on
# the ECO's parasitics, extracted with the updated rules, and the chains are
# the frozen level's, since the ECO keeps their order.
eco-hold-share: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECKS)
	@CHECK_DB=$(ECO_FINAL_DB) $(HOLD_SHARE) > $(ECO_CHECKS)/hold_share.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/hold_share.log; exit $$status

eco-clock-tree: $(ECO_FINAL_DB) $(FINAL_SLOW) $(FINAL_FAST) $(SRAM_LIB)
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	  $(call clock_tree,$(ECO_FINAL_DB),slow,$(FINAL_SLOW),$(ECO_CHECKS)/clock_tree_slow.log) || status=1; \
	  $(call clock_tree,$(ECO_FINAL_DB),fast,$(FINAL_FAST),$(ECO_CHECKS)/clock_tree_fast.log) || status=1; \
	  cat $(ECO_CHECKS)/clock_tree_slow.log $(ECO_CHECKS)/clock_tree_fast.log; exit $$status

eco-scan-flush: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory scan-flush FINAL_DB=$(ECO_FINAL_DB)
