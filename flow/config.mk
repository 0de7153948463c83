#------------------------------------------------------------------------------
# config.mk    Synthesis settings for OpenROAD-flow-scripts
#------------------------------------------------------------------------------

# Paths come from flow.mk, which runs this through the flow's own Makefile.
export DESIGN_NAME      = carport_seq
export DESIGN_NICKNAME  = carport_seq
export PLATFORM         = sky130hd

export VERILOG_FILES    = $(CARPORT_RTL_FILES)
export SDC_FILE         = $(CARPORT_SDC_FILE)
export ADDITIONAL_LEFS  = $(CARPORT_SRAM_LEF)
export ADDITIONAL_LIBS  = $(CARPORT_SRAM_LIB)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang

# Module names are kept so that equal registers of different banks and
# channels are never merged into one.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The area script maps for delay, and the stock adder map and the coarse
# ABC pass both gave slower logic on this kit.
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

export NUM_CORES              = $(CARPORT_THREADS)
