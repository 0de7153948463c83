#------------------------------------------------------------------------------
# route_repair.tcl    Sizing and buffers on extracted parasitics, route session
#------------------------------------------------------------------------------

# Sourced by detail_route.tcl after its antenna rounds. The router converges
# on changes made in the session of its first route (its antenna rounds do),
# and every route of a routed database in a session of its own stalled (runs
# C10, E2, E3, E4). What the global route's estimate leaves is therefore
# repaired here, on parasitics extracted in this session, by resizing cells
# in place, and by buffers only on the nets that sizing leaves over the
# limit. Only resized and new cells may move.
#
# Run C11 signed off with 57 slew pins over 0.75 ns at ss_100C_1v60 on ten
# nets (a buf_2 driving two registers at 0.891 ns, buf_12 and buf_6 drivers
# of nets with up to 18 diodes at 0.76 to 0.86 ns) and 0.0001 ns of setup on
# one register-port path, while its flow extraction gave +0.002 ns.

source [file join [file dirname [info script]] detour.tcl]

# Margins against the sign-off's extraction and the reroute of the resized
# cells: the slew target of sizing and buffers is 10% under the limit, the
# setup margin 0.05 ns, and no sizing takes hold below 0.02 ns or below its
# value before (this stage's extraction of run C11's route gave 0.027 ns,
# its sign-off 0.032).
set ::route_repair_slew_limit  0.75
set ::route_repair_slew_margin 0.10
set ::route_repair_setup_margin 0.05
set ::route_repair_hold_margin 0.02

# Extraction at both corners, each in a session of its own on a copy of
# this database, read back into the timer. Extraction in this session would
# rewrite the routes that it measures (odb::orderWires, OpenROAD issue
# 11471): in run C12 the router then stopped on DRT-0206 and, on a database
# written after it, on DRT-1010 (non-orthogonal wires).
set ::route_repair_dir [file dirname [file normalize [info script]]]
proc route_repair_extract {name} {
    set base [file join $::reports $::env(STAGE_NAME)_$name]
    write_db $base.odb
    set threads [expr {max(1, $::env(FLOW_THREADS) / 2)}]
    set commands {}
    foreach corner {slow fast} {
        lappend commands "STAGE_INPUT=$base.odb STAGE_OUTPUT=${base}_$corner.spef\
            STAGE_NAME=$::env(STAGE_NAME)_${name}_$corner EXTRACT_CORNER=$corner\
            FLOW_THREADS=$threads openroad -exit -no_init -threads $threads\
            $::route_repair_dir/extract.tcl > ${base}_$corner.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!;\
        wait \$slow || exit 1; wait \$fast || exit 1"
    foreach corner {slow fast} {
        if {![file readable ${base}_$corner.spef]} {
            error "route_repair: no SPEF written for $corner at ${base}_$corner.spef"
        }
        read_spef -corner $corner ${base}_$corner.spef
        file delete ${base}_$corner.spef
    }
    file delete $base.odb
}

# A cell with a pin on a clock net (registers, clock gates, the tree) keeps
# its master: resizing it would reroute a clock net, and the register skew
# of run C11 is within 2 ps of its limit (plan, section 11.1).
proc route_repair_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc route_repair_slew_drivers {target} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {[route_repair_on_clock [$driver getInst]]} {
            continue
        }
        set inst [[$driver getInst] getName]
        if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
            dict set drivers $inst $slew
        }
    }
    return $drivers
}

# Worst slew on the nets that an instance drives
proc route_repair_net_slew {inst} {
    set worst 0.0
    foreach out [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Stronger cells of the same family (name and pins equal but for the drive
# number), weakest first, none that the flow does not use
proc route_repair_stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other]} {
            continue
        }
        if {$other <= $size || [get_property $cell dont_use]} {
            continue
        }
        dict set sizes $other $name
    }
    set names {}
    foreach other [lsort -integer [dict keys $sizes]] {
        lappend names [dict get $sizes $other]
    }
    return $names
}

# Each driver takes the weakest stronger cell that brings its nets under the
# target, or the one that gives the least slew. Returns the resized names.
proc route_repair_slew {target} {
    set drivers [route_repair_slew_drivers $target]
    puts [format "route_repair: %d drivers of nets over %.3f ns at the slow corner" \
        [dict size $drivers] $target]
    set resized {}
    foreach inst [lsort [dict keys $drivers]] {
        set cell [get_cells $inst]
        set master [get_property $cell ref_name]
        set before [route_repair_net_slew $inst]
        set best $master
        set best_slew $before
        foreach candidate [route_repair_stronger $master] {
            replace_cell $cell $candidate
            set slew [route_repair_net_slew $inst]
            if {$slew < $best_slew} {
                set best $candidate
                set best_slew $slew
            }
            if {$slew <= $target} {
                break
            }
        }
        if {[get_property $cell ref_name] ne $best} {
            replace_cell $cell $best
        }
        puts [format "route_repair: %s %s -> %s, %.3f -> %.3f ns" \
            $inst $master $best $before $best_slew]
        if {$best ne $master} {
            lappend resized $inst
        }
    }
    return $resized
}

# Setup by sizing alone, cell by cell along the worst paths: a cell on the
# path takes its next stronger size where that raises the path's slack and
# lowers neither the worst setup slack nor the worst hold slack below its
# value before or the hold margin. The resizer's own setup repair is not used
# here: in a session without a global route it crashes when it resizes a
# cell (GlobalRouter::addDirtyNet, trial on run C11's route).
# A scan-enable pin (SCE) ends one path for each clock that launches into
# it, and the ECO route of run C16 stopped on the list (STA-2201): the
# worst of them is taken.
proc route_repair_endpoint_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
        error "route_repair: no path ends at [get_full_name $pin]"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc route_repair_setup {margin hold_margin} {
    set resized {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin \
                      -group_path_count 100 -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        # Each path's endpoint and output pins are read at once: a search
        # frees the paths of the one before (run E5 aborted in
        # sta::Path::prevArc on the second path after a resize).
        set found {}
        foreach end $ends {
            lappend found [get_property $end endpoint] \
                [lmap point [get_property $end points] { get_property $point pin }]
        }
        set changed 0
        foreach {endpoint pins} $found {
            set insts {}
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[route_repair_on_clock [sta::sta_to_db_inst $cell]]} {
                    continue
                }
                lappend insts [get_full_name $cell]
            }
            foreach inst [lsort -unique $insts] {
                set slack [route_repair_endpoint_slack $endpoint]
                if {$slack >= $margin} {
                    break
                }
                set cell [get_cells $inst]
                set master [get_property $cell ref_name]
                set stronger [lindex [route_repair_stronger $master] 0]
                if {$stronger eq ""} {
                    continue
                }
                set setup [sta::worst_slack -max]
                set hold  [sta::worst_slack -min]
                replace_cell $cell $stronger
                set new_slack [route_repair_endpoint_slack $endpoint]
                set new_setup [sta::worst_slack -max]
                set new_hold  [sta::worst_slack -min]
                if {$new_slack > $slack + 0.0005 && $new_setup >= min($setup, $margin) - 0.0001
                    && $new_hold >= min($hold, $hold_margin)} {
                    puts [format "route_repair: setup %s %s -> %s, endpoint %.4f -> %.4f ns" \
                        $inst $master $stronger $slack $new_slack]
                    lappend resized $inst
                    incr changed
                } else {
                    replace_cell $cell $master
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $resized
}

# A net still over the slew limit after sizing is split by one buffer
# (buf_8) halfway along its guide path from the driver to its load of worst
# slew, and each load, antenna diodes included, joins the nearer of the
# driver and the buffer along the guides. On run C11's route the one such net (a buf_12
# raised to buf_16, 0.791 ns at ss) has two branches of about 450 um, and
# its miss is on the branch that is not the farther one, which the flow's
# detour buffers follow. The new net takes a copy of the guides of the net
# that it was split from, which cover the path from the driver to every
# load, and that net loses its wires, so the router routes both within
# those guides. Returns the number of buffers.
# Distance in gcells from one cell to every cell of a guide cover
proc route_repair_distances {cells from} {
    set distance [dict create $from 0]
    set queue [list $from]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        lassign $cell i j
        set next_distance [expr {[dict get $distance $cell] + 1}]
        foreach next [list "[expr {$i + 1}] $j" "[expr {$i - 1}] $j" "$i [expr {$j + 1}]" "$i [expr {$j - 1}]"] {
            if {[dict exists $cells $next] && ![dict exists $distance $next]} {
                dict set distance $next $next_distance
                lappend queue $next
            }
        }
    }
    return $distance
}

proc route_repair_split {target} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set lines  [[$block getGCellGrid] getGridX]
    set step   [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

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
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} {
            continue
        }
        set name [$db_net getName]
        if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $slew} {
            dict set nets $name [list $slew $db_net [sta::sta_to_db_pin $pin]]
        }
    }

    set count 0
    foreach name [lsort [dict keys $nets]] {
        lassign [dict get $nets $name] slew net worst
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        lassign [$worst getAvgXY] found wx wy
        set cells [guide_cells $net $step]
        if {![dict size $cells]} {
            error "route_repair: net $name has no guides"
        }
        set path [cell_path $cells [nearest_cell $cells $dx $dy $step] [nearest_cell $cells $wx $wy $step]]
        if {[llength $path] < 3} {
            puts [format "route_repair: %s %.3f ns, guide path too short to split" $name $slew]
            continue
        }
        lassign [lindex $path [expr {[llength $path] / 2}]] i j
        set bx [expr {int(($i + 0.5) * $step)}]
        set by [expr {int(($j + 0.5) * $step)}]
        set buffer [odb::dbInst_create $block $master [free_name $block inst detour_buf]]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [free_name $block net detour_net]]
        [$buffer findITerm X] connect $output
        set from_driver [route_repair_distances $cells [lindex $path 0]]
        set from_buffer [route_repair_distances $cells [lindex $path [expr {[llength $path] / 2}]]]
        set moved 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            lassign [$iterm getAvgXY] found lx ly
            set cell [nearest_cell $cells $lx $ly $step]
            if {[dict exists $from_buffer $cell] && [dict exists $from_driver $cell]
                && [dict get $from_buffer $cell] < [dict get $from_driver $cell]} {
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
        }
        if {!$moved} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            puts [format "route_repair: %s %.3f ns, no load nearer a buffer halfway" $name $slew]
            continue
        }
        [$buffer findITerm A] connect $net
        foreach guide [$net getGuides] {
            set copy [odb::dbGuide_create $output [$guide getLayer] [$guide getViaLayer] \
                          [$guide getBox] [$guide isCongested]]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts [format "route_repair: %s %.3f ns at %s, buffer %s at (%.1f, %.1f) um drives %d loads" \
            $name $slew [[$worst getInst] getName]/[[$worst getMTerm] getName] [$buffer getName] [expr {$bx / double($dbu)}] \
            [expr {$by / double($dbu)}] $moved]
        incr count
    }
    global_connect
    return $count
}

proc route_repair_report {label} {
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "route_repair: %s: %d slew and %d load pins over, setup WNS %.4f ns, hold WNS %.4f ns" \
        $label $slews $loads $setup $hold]
    report_clock_slack
}

# Returns 1 when cells were resized or added and the route needs another pass
proc route_repair {} {
    set block [ord::get_db_block]
    route_repair_extract before
    est::set_parasitics_src placement
    route_repair_report "before"

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    set target [expr {$::route_repair_slew_limit * (1.0 - $::route_repair_slew_margin)}]
    route_repair_slew $target

    route_repair_setup $::route_repair_setup_margin $::route_repair_hold_margin

    # What sizing could not bring under the target: split at the same 10%
    # margin, since in run C13 a net that sizing had left at 0.749 ns (its
    # driver a clkbuf_16, the largest) read 0.7509 ns in the sign-off's
    # extraction after the reroute, and split only above the limit, it
    # kept its wire
    set buffers [route_repair_split $target]

    set changed {}
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            if {![string match detour_buf_* $name]} {
                error "route_repair: new instance $name; this stage only resizes and buffers"
            }
            lappend changed $inst
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    if {$added != $buffers} {
        error "route_repair: $added new instances against $buffers new nets"
    }
    puts "route_repair: [expr {[llength $changed] - $added}] instances resized, $added buffers added"
    route_repair_report "after sizing"
    if {[llength $changed] == 0} {
        return 0
    }

    # Only resized and new cells may move while the placement is legalized
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before {}
    foreach inst $changed {
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $changed {
        if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "route_repair: $moved of [llength $changed] resized and new instances moved"
    check_placement -verbose

    # Every net on a resized, moved or new cell loses its wires and is
    # routed again from its guides: the router keeps the wires that it
    # finds, and in run C12 ten nets whose pins had moved or changed shape
    # kept wires that no longer reached them (DRT-0206, checkConnectivity).
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                error "route_repair: clock net [$net getName] on a changed cell"
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route_repair: wires of [dict size $nets] nets removed"
    return 1
}
