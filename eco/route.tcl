#------------------------------------------------------------------------------
# route.tcl    Legalize changed cells, route the block again
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc flagged {object name} {
    return [expr {[odb::dbIntProperty_find $object $name] ne "NULL"}]
}

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
    if {[flagged $inst eco_place]} {
        lappend changed $inst
        dict set places [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "legalize: [llength $changed] new or resized cells, [llength $locked] cells locked"

# No padding is set on conb_1, because the frozen placement already has
# antenna diodes that abut conb_1 cells, and the legalizer's check fails them.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $changed {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
        incr moved
    }
}
puts "legalize: $moved cells moved"

#------------------------------------------------------------------------------
# Nets to reroute
#------------------------------------------------------------------------------

# Every net on a changed cell, and every net whose pins changed
set reroute [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[flagged $net eco_route] && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
    }
}
puts "reroute: [dict size $reroute] nets with new or changed pins"

# The whole block is routed again from the ECO's placement. Routed in place,
# with the other nets keeping their wires, the changed nets did not
# converge: on run C10's database (E2, 596 nets, incremental global route)
# the router stalled at about 11,600 markers, and on run P12's (E3, 301
# nets, each with guides from a global route of the block) at 2,119
# markers after 64 passes, nearly all of them shorts between the new routes
# and the wires that the router kept. The global route and the detailed
# route here are the flow's, with the flow's reserves, and every cell but
# the new and resized ones keeps its place.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "reroute: wires of $destroyed nets removed, the block is routed again"

set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set reports [file join $::env(ECO_BUILD) reports]
file mkdir $reports
global_route -verbose \
    -congestion_report_file [file join $reports $::env(STAGE_NAME)_congestion.rpt]

set unguided {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [concat [$net getITerms] [$net getBTerms]]] > 1
        && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "route: [llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
puts "guides: every net with two or more pins has guides"

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

set route_args [list -verbose 1 \
    -output_drc [file join $reports $::env(STAGE_NAME)_drc.rpt] -drc_report_iter_step 10]

# A trial may stop the router after a number of iterations, and its layout
# then keeps the violations of the last one.
if {$::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}

foreach net [detailed_route_retry $route_args] {
    dict set reroute [$net getName] $net
}
puts "reroute: the block routed again, [dict size $reroute] of its nets with new or changed pins"

foreach inst $changed {
    odb::dbProperty_destroy [odb::dbIntProperty_find $inst eco_place]
}
dict for {name net} $reroute {
    set flag [odb::dbIntProperty_find $net eco_route]
    if {$flag ne "NULL"} {
        odb::dbProperty_destroy $flag
    }
}

#------------------------------------------------------------------------------
# Antennas and repair in the route's session
#------------------------------------------------------------------------------

# The router converges on changes made in the session of its first route,
# as the flow's antenna rounds do, and not in a session of its own: E4's
# antenna round in a stage of its own stalled at 3,846 markers after 545
# diodes. The diodes, and the sizing and buffers on extracted parasitics,
# therefore follow here, as in the flow's detailed route.
proc antenna_rounds {label rounds} {
    for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
        puts "route: $label antenna round $round"
        repair_antennas sky130_fd_sc_hd__diode_2
        detailed_route_retry $::route_args
    }
}
set ::route_args $route_args
set ::reports $reports
antenna_rounds first $::env(ECO_ANTENNA_ROUNDS)

source [file join [file dirname [info script]] .. flow route_repair.tcl]
source [file join [file dirname [info script]] route_rounds.tcl]
proc check_repair_masters {} {
    if {[report_banned [ord::get_db_block] repair]} {
        error "route repair used a banned master"
    }
}
route_repair_rounds 3 $::env(ECO_ANTENNA_ROUNDS) check_repair_masters

#------------------------------------------------------------------------------
# Clock balance on the extracted route
#------------------------------------------------------------------------------

# The timer holds the extraction of the route that the repairs left. The
# skew limit is 5% of clk_core's period (plan, section 11.1); the buffers
# aim 0.1 ns under it, for the reroute of the nets they change. The SDC's
# late derate (1.05) is taken out of the arrivals, as in the clock-tree check.
source [file join [file dirname [info script]] clock_balance.tcl]
set clock_limit [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set added [clock_balance $clock_limit 0.1 1.05]

# Clock leaves over 0.225 ns of pin slew at ss and macro outputs within 10%
# of their load limit, as in the frozen level's route session. The updated
# capacitance adds to both, and release 1.0's ECO level read 149.7 ps of
# clock-pin slew at tt against 150 ps.
source [file join [file dirname [info script]] .. flow route_limits.tcl]
incr added [route_limits 0.225 0.1]
if {$added} {
    check_repair_masters
    detailed_route_retry $route_args
    antenna_rounds balance $::env(ECO_ANTENNA_ROUNDS)
    route_repair_extract balance
    route_repair_report "after the clock balance's route"
    lassign [clock_balance_skew "after the clock balance's route" 1.05] low high
    if {[route_repair_misses]} {
        puts "route_repair: the clock balance's route leaves a miss, repair again"
        route_repair_rounds 2 $::env(ECO_ANTENNA_ROUNDS) check_repair_masters
        clock_balance_skew "after the repair" 1.05
    }
}

write_db $::env(STAGE_OUTPUT)

check_antennas -report_file [file join $reports $::env(STAGE_NAME)_antennas.rpt]
