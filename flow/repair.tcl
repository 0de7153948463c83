#------------------------------------------------------------------------------
# repair.tcl    Port buffers, electrical and setup repair
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# The port buffers and the repair pass over nets under case analysis, and
# the flow holds scan_mode at 0. Its net reaches every clock gate and reset
# bypass, so the case is taken off while they run.
unset_case_analysis [get_ports scan_mode]

# Every port that switches gets its own buffer. Left to itself the command
# picks a clock delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

repair_design
set_case_analysis 0 [get_ports scan_mode]

# Setup is repaired against both corners at once. Hold waits for the clock
# tree, since ideal clocks say nothing about it.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
write_db $::env(STAGE_OUTPUT)

report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
