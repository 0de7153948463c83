#------------------------------------------------------------------------------
# antenna.tcl    Antenna diodes on the rerouted block
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports [file join $::env(ECO_BUILD) reports]
file mkdir $reports
set route_args [list -verbose 1 \
    -output_drc [file join $reports $::env(STAGE_NAME)_drc.rpt] -drc_report_iter_step 10]
if {$::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}

# Each round of diodes needs another pass of the router.
set violations [check_antennas]
puts "antenna: $violations violations after routing"
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && $violations} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route_retry $route_args
    set violations [check_antennas]
    puts "antenna: $violations violations after round [expr {$round + 1}]"
}
check_antennas -report_file [file join $reports $::env(STAGE_NAME)_antennas.rpt]

write_db $::env(STAGE_OUTPUT)
