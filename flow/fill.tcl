#------------------------------------------------------------------------------
# fill.tcl    Filler cells and supply connections
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Cells added since the grid was built have no supply nets yet
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

write_db $::env(STAGE_OUTPUT)
report_design_area
