#------------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Synthesis leaves one tie cell per module. Each load gets its own.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Routability mode reads the global-route adjustments and inflates cells far
# beyond what this floor needs, so it is left off. The cells fill at most
# half of each bin, which keeps the channel band and the control band loose.
global_placement -timing_driven -density 0.50
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -placement
report_clock_slack
