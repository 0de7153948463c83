#------------------------------------------------------------------------------
# taps.tcl    Well taps and row cuts beside the SRAMs
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Rows stop 2 um short of each SRAM, so no cell blocks the pins on its faces.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $::env(STAGE_OUTPUT)
