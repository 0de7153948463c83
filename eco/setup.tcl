#------------------------------------------------------------------------------
# setup.tcl    ECO session: flow setup with the updated kit
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4 -clock met3-met4

#------------------------------------------------------------------------------
# Updated kit
#------------------------------------------------------------------------------

# The wire RC copies the layer values when it is set, so it is set again.
source [file join $::env(ECO_KIT) layer_rc.tcl]
foreach corner {slow fast} {
    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met3
}

set file [open [file join $::env(ECO_KIT) dont_use.txt]]
set banned_masters [split [string trim [read $file]] \n]
close $file
if {![llength $banned_masters]} {
    error "no banned masters in $::env(ECO_KIT)/dont_use.txt"
}
set_dont_use [get_lib_cells [lmap name $banned_masters { string cat */ $name }]]

#------------------------------------------------------------------------------
# Shared steps
#------------------------------------------------------------------------------

proc read_corner_spef {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
    }
}

proc master_counts {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

proc report_banned {block title} {
    global banned_masters
    set counts [master_counts $block]
    set total 0
    foreach name $banned_masters {
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        puts [format "banned %-7s %-34s %6d" $title $name $count]
        incr total $count
    }
    puts [format "banned %-7s %-34s %6d" $title total $total]
    return $total
}

# A new net that a buffer splits off takes a copy of the guides of the net
# it came from, so that the router in the route's session routes it there.
proc copy_guides {from to} {
    foreach guide [$from getGuides] {
        set copy [odb::dbGuide_create $to [$guide getLayer] [$guide getViaLayer] \
                      [$guide getBox] [$guide isCongested]]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    }
}

# Instance masters and net connections, to find what a step changed
proc snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        dict set nets [$net getName] [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
    }
    return [list $masters $nets]
}

proc set_flag {object name} {
    if {[odb::dbIntProperty_find $object $name] eq "NULL"} {
        odb::dbIntProperty_create $object $name 1
    }
}

# Flags new and resized instances (eco_place) and nets whose pins changed
# (eco_route), for the routing stage. Returns the counts of each kind.
proc flag_changes {block before after} {
    lassign $before old_masters old_nets
    lassign $after new_masters new_nets
    set counts [dict create added 0 removed 0 resized 0 nets 0]
    set changed_masters [dict create]
    dict for {name master} $new_masters {
        if {![dict exists $old_masters $name]} {
            dict incr counts added
            dict incr changed_masters "$master (added)"
        } elseif {[dict get $old_masters $name] ne $master} {
            dict incr counts resized
            dict incr changed_masters "[dict get $old_masters $name] -> $master"
        } else {
            continue
        }
        set_flag [$block findInst $name] eco_place
    }
    dict for {name master} $old_masters {
        if {![dict exists $new_masters $name]} {
            dict incr counts removed
            dict incr changed_masters "$master (removed)"
        }
    }
    dict for {name pins} $new_nets {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
            set_flag [$block findNet $name] eco_route
            dict incr counts nets
        }
    }
    dict for {change count} $changed_masters {
        puts [format "change %-64s %6d" $change $count]
    }
    dict for {kind count} $counts {
        puts [format "changes %-8s %6d" $kind $count]
    }
    return $counts
}

# The router with its DRT-1231 recovery
source [file join [file dirname [info script]] .. flow route_retry.tcl]
