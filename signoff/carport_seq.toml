#------------------------------------------------------------------------------
# carport_seq.toml    Sign-off configuration of the carport_seq block
#------------------------------------------------------------------------------

include  = "signoff/carport_seq.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/carport_seq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/carport_seq.sdc"]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# The run-time LEF copy adds the antenna gate area that the kit's LEF lacks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
