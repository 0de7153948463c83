#------------------------------------------------------------------------------
# detail_place.tcl    Legal placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# A tie cell abutting some cells breaks the npc.2 rule, so it keeps a site
# free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
optimize_mirroring
write_db $::env(STAGE_OUTPUT)
check_placement -verbose

estimate_parasitics -placement
report_clock_slack
report_design_area
