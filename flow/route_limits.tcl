#------------------------------------------------------------------------------
# route_limits.tcl    Clock-pin slew and macro loads, route session
#------------------------------------------------------------------------------

# Sourced by clock_trim.tcl and by the ECO's route, and called in each
# round after the trim. Run C16's sign-off failed two items
# that the route repair does not see. The clock pins of the eight registers
# behind one clkbuf_16 leaf buffer read 150.51 ps at tt_025C_1v80 (limit 150
# ps), 0.244 ns at ss_100C_1v60, and the repair leaves clock nets alone.
# Bank 3's SRAM dout0[12] drove 28.33 fF against its 27.56 fF limit at ss,
# which the timer's violation count and report_check_types did not list,
# although max_capacitance_check_slack read -0.77 fF.

proc route_copy_guides {from to} {
    foreach guide [$from getGuides] {
        set copy [odb::dbGuide_create $to [$guide getLayer] [$guide getViaLayer] \
                      [$guide getBox] [$guide isCongested]]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    }
}

# New cells are legalized with every other cell locked. Where the legalizer
# moved one out of its nets' guides, the guides that hold the pin it was
# placed for ({A {x y} X {x y}} in pins) are widened to its gcell
# (clock_balance_cover), and the nets that the cells split lose their
# wires. Returns the number of guides widened.
proc route_place_new {buffers pins nets} {
    set block [ord::get_db_block]
    global_connect

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set widened 0
    foreach buffer $buffers {
        dict for {term pin} [dict get $pins [$buffer getName]] {
            set iterm [$buffer findITerm $term]
            lassign [$iterm getAvgXY] found x y
            incr widened [clock_balance_cover [$iterm getNet] {*}$pin $x $y]
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $widened
}

# Clock leaves whose register clock pins read over the target at ss get a
# second driver of the same master beside the first, which takes the half
# of the registers on the far side of their median along the longer side of
# their box. Both drivers hang on the leaf's input net. The new net takes
# the guides of the leaf's net, the input net's guides are widened to the
# new driver's gcell, and both nets lose their wires. Returns the buffers.
proc route_limits_clock_leaves {target} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
            dict set leaves $name $slew
        }
    }

    set buffers {}
    foreach name [lsort [dict keys $leaves]] {
        set leaf   [$block findInst $name]
        set input  [$leaf findITerm A]
        set output [$leaf findITerm X]
        if {$input eq "NULL" || $output eq "NULL" || ![[$leaf getMaster] isCore]} {
            puts [format "route_limits: clock driver %s at %.3f ns is no buffer, left" $name [dict get $leaves $name]]
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] < 2} {
            puts [format "route_limits: clock leaf %s at %.3f ns has one load, left" $name [dict get $leaves $name]]
            continue
        }
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
            >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set loads [lmap load [lsort -integer -index $axis $loads] { lindex $load 2 }]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]

        lassign [$leaf getLocation] x y
        set buffer [odb::dbInst_create $block [$leaf getMaster] [free_name $block inst clkleaf_buf]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set split [odb::dbNet_create $block [free_name $block net clkleaf_net]]
        $split setSigType CLOCK
        [$buffer findITerm X] connect $split
        [$buffer findITerm A] connect [$input getNet]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $split
        }
        route_copy_guides $net $split
        dict set ::route_limits_nets [$net getName] $net
        dict set ::route_limits_nets [[$input getNet] getName] [$input getNet]
        lassign [$input getAvgXY] found input_x input_y
        lassign [$output getAvgXY] found output_x output_y
        dict set ::route_limits_pins [$buffer getName] [list A [list $input_x $input_y] X [list $output_x $output_y]]
        lappend buffers $buffer
        puts [format "route_limits: clock leaf %s (%s) at %.3f ns, %d of its %d registers to %s" $name \
            [[$leaf getMaster] getName] [dict get $leaves $name] [llength $far] [llength $loads] [$buffer getName]]
    }
    return $buffers
}

# A macro output whose load is within the margin of its limit at ss gets a
# buf_4 beside it, which then drives every load. The timer names only the
# worst pin, so one pin is taken at a time. Returns the buffers.
proc route_limits_macro_loads {margin} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffers {}
    for {set count 0} {$count < 32} {incr count} {
        set slack [sta::max_capacitance_check_slack]
        set limit [sta::max_capacitance_check_limit]
        if {$slack >= $margin * $limit} {
            break
        }
        tee -variable report -quiet { report_check_types -max_capacitance }
        if {![regexp -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)} $report -> name]} {
            error "route_limits: no pin in the capacitance report:\n$report"
        }
        set pin  [get_pins $name]
        set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$cell getMaster] isBlock]} {
            puts [format "route_limits: %s at %.2f fF (limit %.2f fF) is no macro pin, left" $name \
                [expr {($limit - $slack) * 1e3}] [expr {$limit * 1e3}]]
            break
        }
        set iterm  [sta::sta_to_db_pin $pin]
        set net    [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer [odb::dbInst_create $block $master [free_name $block inst macro_buf]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [free_name $block net macro_net]]
        [$buffer findITerm X] connect $output
        set moved 0
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                $load disconnect
                $load connect $output
                incr moved
            }
        }
        [$buffer findITerm A] connect $net
        route_copy_guides $net $output
        dict set ::route_limits_nets [$net getName] $net
        dict set ::route_limits_pins [$buffer getName] [list A [list $x $y] X [list $x $y]]
        lappend buffers $buffer
        puts [format "route_limits: %s, capacitance slack %.2f fF of %.2f fF, buffer %s drives %d loads" \
            $name [expr {$slack * 1e3}] [expr {$limit * 1e3}] [$buffer getName] $moved]
    }
    return $buffers
}

# Both repairs; returns the number of cells added
proc route_limits {slew_target cap_margin} {
    set ::route_limits_nets {}
    set ::route_limits_pins {}
    set buffers [concat [route_limits_clock_leaves $slew_target] [route_limits_macro_loads $cap_margin]]
    if {![llength $buffers]} {
        return 0
    }
    set widened [route_place_new $buffers $::route_limits_pins $::route_limits_nets]
    puts "route_limits: [llength $buffers] cells, $widened guides widened,\
        wires of [dict size $::route_limits_nets] nets removed"
    return [llength $buffers]
}
