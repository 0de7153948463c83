#------------------------------------------------------------------------------
# layout_checks.mk    Hold buffer share and clock tree checks
#------------------------------------------------------------------------------

FINAL_DB      ?= $(FLOW_BUILD)/6_final.odb
SPEF_SLOW     ?= $(FLOW_BUILD)/6_final.slow.spef
SPEF_FAST     ?= $(FLOW_BUILD)/6_final.fast.spef
CHECK_THREADS ?= 3
CHECKS_BUILD  := $(BUILD)/checks_layout
CHECK_CASES   := $(CHECKS_BUILD)/cases

HOLD_SHARE = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(ROOT)/scripts/hold_share.tcl
CLOCK_TREE = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(ROOT)/scripts/clock_tree.tcl

# clock_tree DB, CORNER, SPEF, LOG: one corner in a session of its own
clock_tree = CHECK_DB=$(1) CHECK_CORNER=$(2) CHECK_SPEF=$(3) $(CLOCK_TREE) > $(4) 2>&1

.PHONY: hold-share hold-share-bad clock-tree clock-tree-bad

#------------------------------------------------------------------------------
# Hold buffer share
#------------------------------------------------------------------------------

hold-share:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(FINAL_DB) $(HOLD_SHARE) > $(CHECKS_BUILD)/hold_share.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/hold_share.log; exit $$status

# The check must fail on the share and exit 1, not 2.
hold-share-bad:
	@mkdir -p $(CHECK_CASES)
	CASE_INPUT=$(FINAL_DB) CASE_OUTPUT=$(CHECK_CASES)/extra_hold.odb \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(ROOT)/tests/cases/hold_share_extra_buffers.tcl
	CHECK_DB=$(CHECK_CASES)/extra_hold.odb $(HOLD_SHARE) > $(CHECK_CASES)/extra_hold.log 2>&1; test $$? -eq 1
	grep "^FAIL  hold buffers take" $(CHECK_CASES)/extra_hold.log
	@echo "hold-share-bad: the bad case failed as expected"

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Both corners run before the target fails, so both are reported.
clock-tree: $(SRAM_LIB)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	  $(call clock_tree,$(FINAL_DB),slow,$(SPEF_SLOW),$(CHECKS_BUILD)/clock_tree_slow.log) || status=1; \
	  $(call clock_tree,$(FINAL_DB),fast,$(SPEF_FAST),$(CHECKS_BUILD)/clock_tree_fast.log) || status=1; \
	  cat $(CHECKS_BUILD)/clock_tree_slow.log $(CHECKS_BUILD)/clock_tree_fast.log; exit $$status

MOVED_PIN := ^FAIL  g_bank\[5\].u_bank/u_memory/u_sram/u_macro/clk0 at

# The moved pin must fail at both corners. The parasitics are those of the
# good database, which lack the new connection.
clock-tree-bad: $(SRAM_LIB)
	@mkdir -p $(CHECK_CASES)
	CASE_INPUT=$(FINAL_DB) CASE_OUTPUT=$(CHECK_CASES)/sram_on_port.odb \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(ROOT)/tests/cases/clock_tree_sram_on_port.tcl
	$(call clock_tree,$(CHECK_CASES)/sram_on_port.odb,slow,$(SPEF_SLOW),$(CHECK_CASES)/sram_on_port_slow.log); test $$? -eq 1
	$(call clock_tree,$(CHECK_CASES)/sram_on_port.odb,fast,$(SPEF_FAST),$(CHECK_CASES)/sram_on_port_fast.log); test $$? -eq 1
	grep "$(MOVED_PIN)" $(CHECK_CASES)/sram_on_port_slow.log
	grep "$(MOVED_PIN)" $(CHECK_CASES)/sram_on_port_fast.log
	@echo "clock-tree-bad: the bad case failed as expected"
