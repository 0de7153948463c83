#------------------------------------------------------------------------------
# extract.tcl    Parasitic extraction and timing at one corner
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(EXTRACT_CORNER)
set rules  [expr {$corner eq "slow" ? $::env(SLOW_RC_RULES) : $::env(FAST_RC_RULES)}]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_OUTPUT)
read_spef -corner $corner $::env(STAGE_OUTPUT)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

foreach clock {clk_core clk_data clk_reg} {
    set setup [get_property [find_timing_paths -path_group $clock -corner $corner -path_delay max] slack]
    set hold  [get_property [find_timing_paths -path_group $clock -corner $corner -path_delay min] slack]
    puts [format "timing: %-9s %-4s setup WNS %7.3f ns  hold WNS %7.3f ns" $clock $corner $setup $hold]
}
report_tns -digits 3
report_clock_skew -digits 3
