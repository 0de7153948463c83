#------------------------------------------------------------------------------
# route_rounds.tcl    Route-session repair in rounds, for the ECO's route
#------------------------------------------------------------------------------
# Sourced by eco/route.tcl after flow/route_repair.tcl, whose procedures it
# calls. The flow's detailed route, which made the frozen database, makes one
# repair and is not changed after freeze; the ECO repeats it.
#
# Why: the first repair in the ECO branch of run C13 read 236 slew pins and
# setup -0.053 ns, estimated +0.051 ns after sizing and 30 buffers, and the
# route of those cells then read 4 slew pins and setup -0.080 ns on its
# extraction (run E7). The repair and the router therefore run again while
# the extracted route misses a limit, up to a given number of repairs. Each
# repair starts with its own extraction of both corners, so a later round
# reads the route that the round before it made.

# True while the timer, on the latest extraction, has a slew or load pin
# over its limit or a setup or hold path under 0.
proc route_repair_misses {} {
    expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
        || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}
}

# Up to ROUNDS repairs, each followed by the router, its antenna rounds (up
# to ANTENNA_LIMIT, through the caller's antenna_rounds) and an extraction;
# CHECK, when given, runs after each repair. Returns the number of repairs
# made; the caller's report shows whether the last route still misses.
proc route_repair_rounds {rounds antenna_limit {check {}}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {![route_repair]} {
            return [expr {$round - 1}]
        }
        if {$check ne ""} {
            uplevel #0 $check
        }
        detailed_route_retry $::route_args
        antenna_rounds repair $antenna_limit
        route_repair_extract after
        route_repair_report "after the route (round $round)"
        if {![route_repair_misses]} {
            return $round
        }
        puts "route_repair: round $round leaves a miss on the extracted route"
    }
    return $rounds
}
