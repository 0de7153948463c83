#------------------------------------------------------------------------------
# pdn.tcl    Power grid with SRAM macro grids
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# The met5 straps are the block's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

#------------------------------------------------------------------------------
# SRAM grids
#------------------------------------------------------------------------------

# Each SRAM's met4 supply pins meet the met5 straps that cross it.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin, SRAMs included, must reach the straps.
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(STAGE_OUTPUT)
