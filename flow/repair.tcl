#------------------------------------------------------------------------------
# repair.tcl    Port buffers, electrical and setup repair
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# Every port that switches gets its own buffer. Left to itself the command
# picks a clock delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

repair_design

# Setup is repaired against both corners at once. Hold waits for the clock
# tree, since ideal clocks say nothing about it.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
write_db $::env(STAGE_OUTPUT)

report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
