#------------------------------------------------------------------------------
# flow.mk    Make rules for synthesis, floorplan, placement, global route
#------------------------------------------------------------------------------

FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD          ?= $(FLOW_ROOT)/build
FLOW_BUILD     ?= $(BUILD)/flow
FLOW_THREADS   ?= 8
ROUTE_THREADS  ?= 10
OPENROAD       ?= openroad

RTL_FILES      ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
SDC            := $(FLOW_ROOT)/constraints/carport_seq.sdc
STAGE_SCRIPTS  := $(FLOW_ROOT)/flow/setup.tcl

SRAM           := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF       := $(FLOW_BUILD)/kit/$(SRAM).lef
SRAM_LIB       := $(FLOW_BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export SLOW_RC_RULES  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export FAST_RC_RULES  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export FLOW_THREADS
export FLOW_BUILD
export SDC_FILE = $(SDC)

SYNTH_DB      := $(FLOW_BUILD)/1_synth.odb
FLOORPLAN_DB  := $(FLOW_BUILD)/2_6_scan.odb
PLACED_DB     := $(FLOW_BUILD)/3_4_detail_place.odb
ROUTE_CHECK_DB := $(FLOW_BUILD)/3_5_route_check.odb

.PHONY: synth floorplan place route-check cts route flow-clean FORCE

synth:       $(SYNTH_DB)
floorplan:   $(FLOORPLAN_DB)
place:       $(PLACED_DB)
route-check: $(ROUTE_CHECK_DB)
cts:         $(FLOW_BUILD)/4_2_clock_repair.odb
route:       $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.slow.spef $(FLOW_BUILD)/6_final.fast.spef

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.hash $(FLOW_BUILD)/orfs $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

#------------------------------------------------------------------------------
# Content hashes
#------------------------------------------------------------------------------

# A stage reruns when the content of an input changes, not its date. The hash
# file is rewritten only when the digest differs, and the stage depends on it.
# It holds digests and file names without folders, so that a checkout laid
# anew in another folder keeps the results of its build folder.
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@echo "$(notdir $(2))" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

#------------------------------------------------------------------------------
# Kit copies
#------------------------------------------------------------------------------

# The SRAM LEF states no antenna gate area, so nets into it would escape the
# antenna repair. Each input pin gets one in a run-time copy.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The 0.04 ns slew limit on address and mask pins stops repair_design at the
# slow corner. The SDC sets the limit that binds them instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/carport_seq/base
ORFS_MAKE     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                CARPORT_RTL_FILES="$(RTL_FILES)" CARPORT_SDC_FILE=$(SDC) \
                CARPORT_SRAM_LEF=$(SRAM_LEF) CARPORT_SRAM_LIB=$(SRAM_LIB) \
                CARPORT_THREADS=$(FLOW_THREADS)

# The netlist does not depend on the SDC, whose period ABC takes from config.mk.
$(FLOW_BUILD)/1_synth.hash: $(RTL_FILES) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_ROOT)/flow/config.mk FORCE
	$(call content_hash,$(RTL_FILES) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_ROOT)/flow/config.mk,$(RTL_FILES))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/1_synth.hash
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL in $(FLOW_ROOT)/rtl"; exit 1; }
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

#------------------------------------------------------------------------------
# OpenROAD stages
#------------------------------------------------------------------------------

# stage NAME, INPUT_DB, SCRIPT[, THREADS[, SOURCED]]: run flow/SCRIPT.tcl on
# INPUT_DB, write NAME.odb. The thread count and the scripts that it sources
# are part of the hash, since results follow them.
define stage
$(FLOW_BUILD)/$(1).hash: $(FLOW_BUILD)/$(2).odb $(FLOW_ROOT)/flow/$(3).tcl $(STAGE_SCRIPTS) $(5) $(SDC) FORCE
	$$(call content_hash,$(FLOW_BUILD)/$(2).odb $(FLOW_ROOT)/flow/$(3).tcl $(STAGE_SCRIPTS) $(5) $(SDC) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(or $(4),$(FLOW_THREADS)))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && STAGE_INPUT=$(FLOW_BUILD)/$(2).odb STAGE_OUTPUT=$$@ STAGE_NAME=$(1) \
	  FLOW_THREADS=$(or $(4),$(FLOW_THREADS)) flock -n $(FLOW_BUILD)/logs/$(1).lock \
	  /usr/bin/time -v -o $(FLOW_BUILD)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(or $(4),$(FLOW_THREADS)) flow/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(FLOW_BUILD)/logs/$(1).time
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call stage,2_3_pins,2_2_macros,pins))
$(eval $(call stage,2_4_taps,2_3_pins,taps))
$(eval $(call stage,2_5_pdn,2_4_taps,pdn))
$(eval $(call stage,2_6_scan,2_5_pdn,scan))
$(eval $(call stage,3_1_global_place,2_6_scan,global_place))
$(eval $(call stage,3_2_scan_chains,3_1_global_place,scan_chains))
$(eval $(call stage,3_3_repair,3_2_scan_chains,repair))
$(eval $(call stage,3_4_detail_place,3_3_repair,detail_place))
$(eval $(call stage,3_5_route_check,3_4_detail_place,route_check,4))
$(eval $(call stage,4_1_cts,3_4_detail_place,cts,,$(FLOW_ROOT)/flow/clock_balance.tcl))
$(eval $(call stage,4_2_clock_repair,4_1_cts,clock_repair))
$(eval $(call stage,5_1_global_route,4_2_clock_repair,global_route,,$(FLOW_ROOT)/flow/detour.tcl))
$(eval $(call stage,5_2_detail_route,5_1_global_route,detail_route,$(ROUTE_THREADS),$(FLOW_ROOT)/flow/route_repair.tcl $(FLOW_ROOT)/flow/detour.tcl $(FLOW_ROOT)/flow/route_retry.tcl $(FLOW_ROOT)/flow/clock_trim.tcl $(FLOW_ROOT)/flow/route_limits.tcl $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/eco/clock_balance.tcl))
# The repair on the routed database (5_3) runs only with ROUTED_REPAIR=1. In
# run C10 its route stopped after 64 passes with 12,709 markers, most of them
# in the access channel where its buffers had gone, so fill starts from the
# detailed route until the stage is made to converge.
ROUTED_REPAIR ?= 0
FILL_INPUT    := $(if $(filter 1,$(ROUTED_REPAIR)),5_3_routed_repair,5_2_detail_route)
$(eval $(call stage,6_1_fill,$(FILL_INPUT),fill))
$(eval $(call stage,6_final,6_1_fill,final))

# Repair on the routed database reads its extracted parasitics, so their
# content is part of its hash.
ROUTED_DB   := $(FLOW_BUILD)/5_2_detail_route.odb
ROUTED_SPEF := $(FLOW_BUILD)/5_2_detail_route.slow.spef $(FLOW_BUILD)/5_2_detail_route.fast.spef

ROUTED_REPAIR_SCRIPTS := $(FLOW_ROOT)/flow/routed_repair.tcl $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/flow/detour.tcl

$(FLOW_BUILD)/5_3_routed_repair.hash: $(ROUTED_DB) $(ROUTED_SPEF) $(ROUTED_REPAIR_SCRIPTS) $(STAGE_SCRIPTS) $(SDC) FORCE
	$(call content_hash,$(ROUTED_DB) $(ROUTED_SPEF) $(ROUTED_REPAIR_SCRIPTS) $(STAGE_SCRIPTS) $(SDC) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_3_routed_repair.odb: $(FLOW_BUILD)/5_3_routed_repair.hash
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && STAGE_INPUT=$(ROUTED_DB) STAGE_OUTPUT=$@ STAGE_NAME=5_3_routed_repair \
	  STAGE_SPEF_SLOW=$(word 1,$(ROUTED_SPEF)) STAGE_SPEF_FAST=$(word 2,$(ROUTED_SPEF)) \
	  FLOW_THREADS=$(ROUTE_THREADS) flock -n $(FLOW_BUILD)/logs/5_3_routed_repair.lock \
	  /usr/bin/time -v -o $(FLOW_BUILD)/logs/5_3_routed_repair.time \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/routed_repair.tcl > $(FLOW_BUILD)/logs/5_3_routed_repair.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/5_3_routed_repair.log; rm -f $@; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(FLOW_BUILD)/logs/5_3_routed_repair.time

#------------------------------------------------------------------------------
# Parasitics and GDS
#------------------------------------------------------------------------------

FINAL_DB  := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
FINAL_SPEF = $(FLOW_BUILD)/6_final.slow.spef $(FLOW_BUILD)/6_final.fast.spef

# extraction NAME: parasitics of NAME.odb at the slow and fast corners
define extraction
.PRECIOUS: $(FLOW_BUILD)/$(1).%.spef.hash

$(FLOW_BUILD)/$(1).%.spef.hash: $(FLOW_BUILD)/$(1).odb $(FLOW_ROOT)/flow/extract.tcl FORCE
	$$(call content_hash,$(FLOW_BUILD)/$(1).odb $(FLOW_ROOT)/flow/extract.tcl $(STAGE_SCRIPTS) $(SDC),$$*)

$(FLOW_BUILD)/$(1).%.spef: $(FLOW_BUILD)/$(1).%.spef.hash
	cd $(FLOW_ROOT) && STAGE_INPUT=$(FLOW_BUILD)/$(1).odb STAGE_OUTPUT=$$@ STAGE_NAME=$(1)_extract_$$* EXTRACT_CORNER=$$* \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/extract.tcl > $(FLOW_BUILD)/logs/$(1)_extract_$$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(1)_extract_$$*.log; rm -f $$@; exit 1; }
endef

$(eval $(call extraction,5_2_detail_route))
$(eval $(call extraction,6_final))

# KLayout reads the LEF paths of its technology relative to the DEF, so the
# technology file is written beside the DEF.
TECH_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(SRAM_DIR)/gds/$(SRAM).gds

$(FLOW_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds.hash: $(FINAL_DB) FORCE
	$(call content_hash,$(FLOW_BUILD)/6_final.def $(CELL_GDS) $(SRAM_GDS),gds)

$(FINAL_GDS): $(FLOW_BUILD)/6_final.gds.hash $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && klayout -zz -rd design_name=carport_seq -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 \
	  || { tail -20 logs/6_gds.log; rm -f $@; exit 1; }
	@grep -q "All LEF cells have matching" $(FLOW_BUILD)/logs/6_gds.log

#------------------------------------------------------------------------------
# Floorplan check
#------------------------------------------------------------------------------

CHECK_PLACED_DB ?= $(PLACED_DB)
CHECK_FLOORPLAN  = $(OPENROAD) -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(FLOW_BUILD)/2_4_taps.odb $(CHECK_PLACED_DB)
	CHECK_DB=$(FLOW_BUILD)/2_4_taps.odb CHECK_STAGE=floorplan $(CHECK_FLOORPLAN)
	CHECK_DB=$(CHECK_PLACED_DB) CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# The check must report both faults of the bad case and exit 1, not 2.
check-floorplan-bad: $(PLACED_DB)
	@mkdir -p $(FLOW_BUILD)/cases
	cd $(FLOW_ROOT) && CASE_INPUT=$< CASE_OUTPUT=$(FLOW_BUILD)/cases/keepout_cell.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_keepout_cell.tcl
	CHECK_DB=$(FLOW_BUILD)/cases/keepout_cell.odb CHECK_STAGE=placed $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/cases/keepout_cell.log 2>&1; test $$? -eq 1
	grep "FAIL  keep-out holds 1 cells" $(FLOW_BUILD)/cases/keepout_cell.log
	grep "FAIL  rail_sel out of channel order" $(FLOW_BUILD)/cases/keepout_cell.log
	@echo "check-floorplan-bad: the bad case failed as expected"
