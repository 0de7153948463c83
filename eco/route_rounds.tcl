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

# A net that the flow's split leaves over the target, because its guide path
# is too short to split or no load lies nearer a buffer halfway, gets a buf_8
# beside its driver, which then drives every load. These are short nets whose
# driver keeps its size: in run E8 a register of bank 2 (grey_front[36],
# 0.759 ns) and four others read 0.677 to 0.740 ns after two repairs, each
# "guide path too short to split", and registers keep their masters on
# their clock nets. Nets with a port, and nets that the split has just
# changed, are left alone.
rename route_repair_split route_repair_split_halfway

proc route_repair_split {target} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        if {[string match detour_buf_* [$inst getName]]} {
            dict set before [$inst getName] 1
        }
    }
    set count [route_repair_split_halfway $target]

    # Worst load pin over the target, per net
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [llength [$db_net getBTerms]]} {
            continue
        }
        set name [$db_net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
            dict set nets $name $slew
        }
    }

    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set dbu [$block getDbUnitsPerMicron]
    foreach name [lsort [dict keys $nets]] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set split 0
        foreach iterm [$net getITerms] {
            if {[string match detour_buf_* [[$iterm getInst] getName]]
                && ![dict exists $before [[$iterm getInst] getName]]} {
                set split 1
            }
        }
        if {$split} {
            continue
        }

        lassign [$driver getAvgXY] found dx dy
        set buffer [odb::dbInst_create $block $master [free_name $block inst detour_buf]]
        $buffer setLocation $dx $dy
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [free_name $block net detour_net]]
        [$buffer findITerm X] connect $output
        set moved 0
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
        }
        [$buffer findITerm A] connect $net
        copy_guides $net $output
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts [format "route_repair: %s %.3f ns, buffer %s beside its driver %s drives %d loads" \
            $name [dict get $nets $name] [$buffer getName] [[$driver getInst] getName] $moved]
        incr count
    }
    global_connect
    return $count
}
