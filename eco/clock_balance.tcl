#------------------------------------------------------------------------------
# clock_balance.tcl    Delay ahead of the earliest clk_core leaves, ECO route
#------------------------------------------------------------------------------
# Sourced by eco/route.tcl after the repair rounds, with both corners' SPEF of
# the latest route read. The ECO keeps the frozen clock trees, and the
# updated capacitance skews them: on the ECO level of run R1 the clk_core
# register skew read 0.720 ns at ss_100C_1v60 (E8: 0.711 ns) against 0.625
# ns (5% of the period, plan section 11.1), 0.687 ns on the frozen route
# under the new rules alone. The earliest registers all hang on the control
# band's gate buffers and leaves (clkbuf_4_*__f_clk_core_control_*,
# clkbuf_leaf_*_clk_core_control_1), the latest on the access channel's
# leaves (trial T7). Trial T8, on R1's routed ECO database with placement
# estimates for the changed nets: one clkbuf_2 ahead of each of the 48
# leaves whose earliest register lay more than 0.525 ns below the latest
# register took the skew to 0.569 ns at ss and 0.171 ns at ff, and left
# setup (+0.057 ns at ss) and clk_core hold (+0.061 ns at ff) as they were.
#
# Each such leaf gets one clkbuf_2 between its clock input and the net that
# drove it. The buffer starts on the leaf's place and is legalized with
# every other cell locked; its output net takes a copy of the input net's
# guides, both nets' guides at the leaf's clock pin are widened to the
# buffer's gcell where the legalizer moved it out of them (on R1's
# database the first buffer left them), and the input net loses its wires,
# so that the router routes both from those guides in this session.

# Late arrival at ss of the clk_core rising edge at each register clock
# pin, without the SRAMs and clock gates, over the SDC's late derate, as the
# project's clock-tree check measures it: {pin driver arrival}. The timer
# holds both corners, and the late arrival is the slow corner's.
proc clock_balance_arrivals {derate} {
    set srams {}
    foreach cell [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
        foreach pin [get_pins -of_objects $cell] {
            dict set srams [get_full_name $pin] 1
        }
    }
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {[dict exists $srams [get_full_name $pin]]} {
            continue
        }
        if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            error "clock balance: clk_core does not reach [get_full_name $pin]"
        }
        set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock balance: the clock net of [get_full_name $pin] has no single driver"
        }
        lappend arrivals [list [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]] \
                              [expr {$late / $derate}]]
    }
    return $arrivals
}

proc clock_balance_skew {label derate} {
    set values [lmap item [clock_balance_arrivals $derate] { lindex $item 2 }]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock balance: %s: %d registers, %.3f to %.3f ns, skew %.3f ns" \
        $label [llength $values] $low $high [expr {$high - $low}]]
    return [list $low $high]
}

# The gcell that holds a point: {x0 y0 x1 y1}
proc clock_balance_gcell {x y} {
    set grid [[ord::get_db_block] getGCellGrid]
    set box {}
    foreach {value lines} [list $x [$grid getGridX] $y [$grid getGridY]] {
        set low [lindex $lines 0]
        set high ""
        foreach line $lines {
            if {$line <= $value} {
                set low $line
            } else {
                set high $line
                break
            }
        }
        if {$high eq ""} {
            set high [[[ord::get_db_block] getDieArea] [expr {$value eq $x ? "xMax" : "yMax"}]]
        }
        lappend box $low $high
    }
    lassign $box x0 x1 y0 y1
    return [list $x0 $y0 $x1 $y1]
}

proc clock_balance_inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# Where no guide of the net holds the point (x, y), each guide that holds
# the leaf's clock pin (px, py) gets a copy widened to the point's gcell.
# Returns the number of guides added.
proc clock_balance_cover {net px py x y} {
    foreach guide [$net getGuides] {
        if {[clock_balance_inside [$guide getBox] $x $y]} {
            return 0
        }
    }
    lassign [clock_balance_gcell $x $y] gx0 gy0 gx1 gy1
    set added 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![clock_balance_inside $box $px $py]} {
            continue
        }
        set wide [odb::new_Rect [expr {min([$box xMin], $gx0)}] [expr {min([$box yMin], $gy0)}] \
                                [expr {max([$box xMax], $gx1)}] [expr {max([$box yMax], $gy1)}]]
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm 1
        incr added
    }
    if {!$added} {
        error "clock balance: no guide of [$net getName] holds the leaf's clock pin at $px $py"
    }
    return $added
}

# Inserts the buffers and removes the wires of the nets they change.
# Returns the number of buffers.
proc clock_balance {limit margin derate} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set arrivals [clock_balance_arrivals $derate]
    set values [lmap item $arrivals { lindex $item 2 }]
    set high  [tcl::mathfunc::max {*}$values]
    set floor [expr {$high - ($limit - $margin)}]
    puts [format "clock balance: skew %.3f ns, limit %.3f ns, leaves with a register before %.3f ns get a buffer" \
        [expr {$high - [tcl::mathfunc::min {*}$values]}] $limit $floor]

    # Earliest register of each leaf
    set earliest {}
    foreach item $arrivals {
        lassign $item pin leaf arrival
        if {![dict exists $earliest $leaf] || [dict get $earliest $leaf] > $arrival} {
            dict set earliest $leaf $arrival
        }
    }

    set buffers {}
    set nets {}
    set leaf_pins {}
    foreach leaf [lsort [dict keys $earliest]] {
        set arrival [dict get $earliest $leaf]
        if {$arrival >= $floor} {
            continue
        }
        set inst  [sta::sta_to_db_inst [get_cells $leaf]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock balance: leaf $leaf has no connected clock input"
        }
        set net [$input getNet]
        if {![llength [$net getGuides]]} {
            error "clock balance: net [$net getName] ahead of $leaf has no guides"
        }
        lassign [$inst getLocation] x y
        lassign [$input getAvgXY] found pin_x pin_y
        set buffer [odb::dbInst_create $block $master [free_name $block inst clkbal_buf]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [free_name $block net clkbal_net]]
        $output setSigType CLOCK
        $input disconnect
        $input connect $output
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $net
        copy_guides $net $output
        dict set nets [$net getName] $net
        dict set leaf_pins [$buffer getName] [list $pin_x $pin_y]
        lappend buffers $buffer
        puts [format "clock balance: %s (%s), earliest register %.3f ns, buffer %s" \
            $leaf [[$inst getMaster] getName] $arrival [$buffer getName]]
    }
    if {![llength $buffers]} {
        return 0
    }
    global_connect

    # Only the new buffers move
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

    # The legalized buffer may lie in a gcell next to the guides, and each
    # of its two nets then gets its guides at the leaf's clock pin widened
    # to the gcell of the buffer's pin.
    set widened 0
    foreach buffer $buffers {
        set leaf_pin [dict get $leaf_pins [$buffer getName]]
        foreach {term net} [list A [[$buffer findITerm A] getNet] X [[$buffer findITerm X] getNet]] {
            lassign [[$buffer findITerm $term] getAvgXY] found x y
            incr widened [clock_balance_cover $net {*}$leaf_pin $x $y]
        }
    }
    puts "clock balance: $widened guides widened to a buffer's gcell"

    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock balance: [llength $buffers] buffers, wires of [dict size $nets] nets removed"
    return [llength $buffers]
}
