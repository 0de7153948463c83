#------------------------------------------------------------------------------
# final.tcl    Final database, netlist, DEF and parasitics
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set base [file rootname $::env(STAGE_OUTPUT)]

# Extraction drops the router's patches, so it runs on the written
# database in sessions of its own (extract.tcl).
write_db  $::env(STAGE_OUTPUT)
write_def $base.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $base.v

estimate_parasitics -global_routing
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
