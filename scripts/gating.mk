#------------------------------------------------------------------------------
# gating.mk    Clock-gate enables, duties and clock-tree power
#------------------------------------------------------------------------------

POWER_BUILD := $(BUILD)/power
POWER_DB    ?= $(FLOW_BUILD)/4_2_clock_repair.odb
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: gate-proof gate-proof-bad gate-duty clock-power

#------------------------------------------------------------------------------
# Gate enables
#------------------------------------------------------------------------------

# For any state and inputs, a channel's state and grey registers must reload
# their value in a cycle where their gate's enable is low (SAT over one step
# from a free state, reset inactive).
GATE_PROOF = yosys -p "read_verilog -sv -formal $(1) $(ROOT)/scripts/gate_hold.sv; \
  proc; \
  expose seq_channel/armed seq_channel/grey_back seq_channel/state_enable seq_channel/grey_enable; \
  hierarchy -top gate_hold_check; proc; flatten; opt; async2sync; \
  sat -seq 2 -prove-asserts -prove-skip 1 -verify"

gate-proof:
	@mkdir -p $(POWER_BUILD)
	$(call GATE_PROOF,$(ROOT)/rtl/seq_channel.sv) > $(POWER_BUILD)/gate_proof.log 2>&1 \
	  || { grep -E "ERROR|FAIL" $(POWER_BUILD)/gate_proof.log; exit 1; }
	grep -q "SAT proof finished - no model found: SUCCESS" $(POWER_BUILD)/gate_proof.log
	test $$(grep -c "^Import proof for assert" $(POWER_BUILD)/gate_proof.log) -eq 2
	@echo "gate-proof: the state and grey registers hold while their gates are closed"

# Without the request term, a request could not fall on its grant.
gate-proof-bad:
	@mkdir -p $(POWER_BUILD)
	sed 's/| request | (run & armed)/| (run \& armed)/' $(ROOT)/rtl/seq_channel.sv > $(POWER_BUILD)/no_request.sv
	! cmp -s $(ROOT)/rtl/seq_channel.sv $(POWER_BUILD)/no_request.sv
	$(call GATE_PROOF,$(POWER_BUILD)/no_request.sv) > $(POWER_BUILD)/gate_proof_bad.log 2>&1; test $$? -ne 0
	grep -q "SAT proof finished - model found: FAIL" $(POWER_BUILD)/gate_proof_bad.log
	@echo "gate-proof-bad: the enable without the request term failed as expected"

#------------------------------------------------------------------------------
# Gate duties
#------------------------------------------------------------------------------

# The workload run of the bench, with a counter bound into every clock gate
$(POWER_BUILD)/gate_duty.log: $(RTL_FILES) $(wildcard $(ROOT)/tb/*.sv) $(ROOT)/scripts/gate_duty.sv
	@mkdir -p $(POWER_BUILD)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) -O2 \
	  --timescale 1ns/1ps --top-module carport_seq_tb -Itb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv scripts/gate_duty.sv \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(POWER_BUILD)/obj > $(POWER_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/verilator.log; exit 1; }
	cd $(ROOT) && $(POWER_BUILD)/obj/Vcarport_seq_tb +test=workload +period_ns=12.5 > $@.new
	grep -qx "BENCH PASS" $@.new
	test $$(grep -c "^DUTY " $@.new) -gt 0
	mv $@.new $@

gate-duty: $(POWER_BUILD)/gate_duty.log
	@grep "^DUTY " $< | sed -E 's/.*\.(u_[a-z]+_gate)\.u_duty/\1/' | \
	  awk '{ on[$$1] += $$2; count[$$1]++; cycles = $$3 } \
	       END { for (gate in on) printf "DUTY %-14s %4d gates, enabled %.2f%% of %d cycles\n", \
	             gate, count[gate], 100 * on[gate] / count[gate] / cycles, cycles }'

#------------------------------------------------------------------------------
# Power of the clock-tree database
#------------------------------------------------------------------------------

# Ranks tree and gating choices before routing, on placement parasitics
clock-power: $(POWER_BUILD)/gate_duty.log $(POWER_DB)
	POWER_DB=$(POWER_DB) POWER_SDC=$(SDC) POWER_DUTY=$< SRAM_LIB=$(SRAM_LIB) \
	  $(OPENROAD) -exit -no_init -threads 4 $(ROOT)/scripts/clock_power.tcl \
	  > $(POWER_BUILD)/clock_power.log 2>&1 || { tail -20 $(POWER_BUILD)/clock_power.log; exit 1; }
	@grep -E "^(POWER|PART|MASTER)" $(POWER_BUILD)/clock_power.log
