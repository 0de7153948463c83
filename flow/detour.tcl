#------------------------------------------------------------------------------
# detour.tcl    Buffers along the global-route path of detoured nets
#------------------------------------------------------------------------------

# The repair plans its buffers on straight wires. Long nets whose route
# detours around the SRAM rows keep their slew through it, with their driver
# only sized up (run T2). Each such net with a slew miss gets a buffer every
# step um along its route: the path through its global-route guides from
# the driver to its loads, away from the macros.

# Gcells covered by the net's guides, as a dict of "column row"
proc guide_cells {net step} {
    set cells {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set i [expr {[$box xMin] / $step}]} {$i <= ([$box xMax] - 1) / $step} {incr i} {
            for {set j [expr {[$box yMin] / $step}]} {$j <= ([$box yMax] - 1) / $step} {incr j} {
                dict set cells "$i $j" 1
            }
        }
    }
    return $cells
}

# The covered cell nearest to a point
proc nearest_cell {cells x y step} {
    set best ""
    set best_distance 0
    foreach cell [dict keys $cells] {
        lassign $cell i j
        set distance [expr {abs(($i + 0.5) * $step - $x) + abs(($j + 0.5) * $step - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return $best
}

# Breadth-first path of cells from one cell to another inside the cover
proc cell_path {cells from to} {
    set previous [dict create $from ""]
    set queue [list $from]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {$cell eq $to} {
            break
        }
        lassign $cell i j
        foreach next [list "[expr {$i + 1}] $j" "[expr {$i - 1}] $j" "$i [expr {$j + 1}]" "$i [expr {$j - 1}]"] {
            if {[dict exists $cells $next] && ![dict exists $previous $next]} {
                dict set previous $next $cell
                lappend queue $next
            }
        }
    }
    if {![dict exists $previous $to]} {
        return {}
    }
    set path {}
    for {set cell $to} {$cell ne ""} {set cell [dict get $previous $cell]} {
        set path [linsert $path 0 $cell]
    }
    return $path
}

proc detour_buffers {step_um} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set lines  [[$block getGCellGrid] getGridX]
    set step   [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

    # Macros with a 10 um halo take no buffer
    set keep_out {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_out [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 10 * $dbu}] \
                [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]]
        }
    }

    # Nets with a pin over the slew limit at any corner
    set nets {}
    set report [file join $::env(FLOW_BUILD) reports $::env(STAGE_NAME)_slew.rpt]
    file mkdir [file dirname $report]
    report_check_types -max_slew -violators > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match *VIOLATED* $line]} {
            set pin [get_pins -quiet [lindex $line 0]]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
                }
            }
        }
    }
    close $file

    set count 0
    set buffered 0
    dict for {name net} $nets {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || ![llength $loads]} {
            continue
        }
        # Loads other than diodes give the far end
        set sum_x 0
        set sum_y 0
        set real 0
        foreach iterm $loads {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr real
        }
        if {!$real} {
            continue
        }
        set cells [guide_cells $net $step]
        if {![dict size $cells]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set from [nearest_cell $cells $x $y $step]
        set to   [nearest_cell $cells [expr {$sum_x / $real}] [expr {$sum_y / $real}] $step]
        set path [cell_path $cells $from $to]
        set length [expr {[llength $path] * $step / double($dbu)}]
        set buffers [expr {int(ceil($length / $step_um)) - 1}]
        if {$buffers < 1} {
            continue
        }
        # Cells along the path outside the macros' halo
        set free {}
        foreach cell $path {
            lassign $cell i j
            set cx [expr {int(($i + 0.5) * $step)}]
            set cy [expr {int(($j + 0.5) * $step)}]
            set inside 0
            foreach box $keep_out {
                lassign $box x1 y1 x2 y2
                if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
                    set inside 1
                    break
                }
            }
            lappend free [expr {!$inside}]
        }
        set driven $net
        set chain {}
        for {set index 1} {$index <= $buffers} {incr index} {
            set target [expr {int(round($index * [llength $path] / double($buffers + 1)))}]
            set spot ""
            for {set offset 0} {$offset < [llength $path]} {incr offset} {
                foreach candidate [list [expr {$target - $offset}] [expr {$target + $offset}]] {
                    if {$candidate > 0 && $candidate < [llength $path] - 1 && [lindex $free $candidate]} {
                        set spot $candidate
                        break
                    }
                }
                if {$spot ne ""} {
                    break
                }
            }
            if {$spot eq ""} {
                break
            }
            lassign [lindex $path $spot] i j
            set buffer [odb::dbInst_create $block $master detour_buf_[incr count]]
            $buffer setLocation [expr {int(($i + 0.5) * $step)}] [expr {int(($j + 0.5) * $step)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $driven
            set driven [odb::dbNet_create $block detour_net_$count]
            [$buffer findITerm X] connect $driven
            lappend chain $buffer
        }
        if {![llength $chain]} {
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $driven
        }
        incr buffered
    }
    puts "routed_repair: $count buffers along $buffered detoured nets"
    global_connect
}

