#------------------------------------------------------------------------------
# detail_route.tcl    Detailed route and antenna repair
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

# Signals and clocks stay on met1 to met4. Met5 carries power only.
set_routing_layers -signal met1-met4 -clock met3-met4

set reports [file join $::env(FLOW_BUILD) reports]
set ::route_args [list -verbose 1 \
    -output_drc [file join $reports $::env(STAGE_NAME)_drc.rpt] -drc_report_iter_step 10]
source [file join [file dirname [info script]] route_retry.tcl]
detailed_route_retry $::route_args

# Antennas left by the router get diodes in this session, in up to five
# rounds: the router keeps the routes that it has, and its first three
# passes route only the nets that lost theirs. In run P11 three rounds put
# in 524, 81 and 2 diodes and left 36, 2 and 1 antenna nets, in 43 minutes
# in all (C10, with one round: 34 nets left); the last net failed the
# sign-off too, so two more rounds are allowed.
proc antenna_rounds {label rounds} {
    for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
        puts "detail_route: $label antenna round $round"
        repair_antennas sky130_fd_sc_hd__diode_2
        detailed_route_retry $::route_args
    }
}
antenna_rounds first 5

# Slew and setup left on the extracted route are repaired by resizing in
# this session, the early clk_core taps and SRAM clock pins get delay
# (clock_trim.tcl), and the router then runs again with its antenna rounds.
# Each round starts with its own extraction of both corners, and the rounds
# end when one changes nothing, at most three. The skew limit is 5% of
# clk_core's period and an SRAM clock pin's 0.5 ns from the register mean
# (plan, section 11.1); the trim aims 0.15 ns inside both, for the
# reroute and for the kit update's ECO. Clock leaves whose register pins
# read over 0.225 ns at ss (about 138 ps at tt, against 150 ps) and macro
# outputs within 10% of their load limit are then split (route_limits.tcl).
set ::reports $reports
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
set clock_limit [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    set changed [route_repair]
    incr changed [clock_trim $clock_limit 0.5 0.15 1.05]
    incr changed [route_limits 0.225 0.1]
    if {!$changed} {
        break
    }
    puts "detail_route: repair round $round"
    detailed_route_retry $::route_args
    antenna_rounds "repair $round" 5
}
if {$round > $rounds} {
    route_repair_extract after
}
route_repair_report "after the route"
clock_balance_skew "after the route" 1.05
check_antennas -report_file [file join $reports $::env(STAGE_NAME)_antennas.rpt]

write_db $::env(STAGE_OUTPUT)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_slack
report_design_area
