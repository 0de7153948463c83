#------------------------------------------------------------------------------
# clock_balance.tcl    Delay buffers ahead of early clk_core leaves
#------------------------------------------------------------------------------

# Late arrival at the slow corner of the registers behind each leaf driver
# of clk_core (a leaf buffer or a clock gate): {driver mean}
proc leaf_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property $cell ref_name]]} {
            continue
        }
        if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend arrivals [get_full_name [get_cells -of_objects $driver]] \
            [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {name values} $arrivals {
        dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Late arrival at each SRAM clock pin: {driver arrival}
proc sram_arrivals {} {
    set arrivals {}
    foreach cell [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
        foreach port {clk0 clk1} {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == $port"]
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            dict set arrivals [get_full_name [get_cells -of_objects $driver]] \
                [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Chain of count clkbuf_2 cells in front of the clock input of the cell
# with the given name
set delay_count 0
proc insert_delay {name count} {
    global delay_count
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set inst   [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set input  [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst clkdly_[incr delay_count]] ne "NULL"} {}
        set buffer [odb::dbInst_create $block $master clkdly_$delay_count]
        set net [odb::dbNet_create $block clkdly_${delay_count}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
    }
}

# Tap above a leaf driver: the first cell up the tree whose name starts with
# the prefix, or NULL
proc tap_above {inst prefix} {
    while {$inst ne "NULL"} {
        if {[string match $prefix* [$inst getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
    }
    return NULL
}

# Delay buffers ahead of the taps (cells named prefix*), which lift each
# tap's mean leaf arrival toward the latest one
proc balance_taps {prefix estimate} {
    global delay_count
    set step 0.16
    set arrivals {}
    dict for {name arrival} [leaf_arrivals] {
        set tap [tap_above [sta::sta_to_db_inst [get_cells $name]] $prefix]
        if {$tap ne "NULL"} {
            dict lappend arrivals [$tap getName] $arrival
        }
    }
    set means {}
    dict for {tap values} $arrivals {
        dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set inserted 0
    dict for {tap mean} $means {
        set count [expr {int(floor(($target - $mean) / $step + 0.25))}]
        puts [format "clock balance: %s at %.3f ns, %d buffers" $tap $mean $count]
        if {$count > 0} {
            insert_delay $tap $count
            incr inserted $count
        }
    }
    global_connect
    detailed_placement
    if {[llength $estimate]} {
        estimate_parasitics {*}$estimate
    }
    return $inserted
}

# Each round lifts the early leaves toward the given quantile of the leaf
# arrivals, and the SRAM clock pins toward the mean. A buffer adds about
# 0.16 ns at the slow corner. A leaf gets a buffer only where it lies at
# least three quarters of that below the target, to limit overshoot.
proc balance_clock {rounds estimate {quantile 0.9}} {
    global delay_count
    set step 0.16
    for {set round 1} {$round <= $rounds} {incr round} {
        set means  [leaf_arrivals]
        set sorted [lsort -real [dict values $means]]
        set target [lindex $sorted [expr {min([llength $sorted] - 1, int($quantile * [llength $sorted]))}]]
        set mean   [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
        set inserted 0
        dict for {name arrival} $means {
            set count [expr {int(floor(($target - $arrival) / $step + 0.25))}]
            if {$count > 0} {
                insert_delay $name $count
                incr inserted $count
            }
        }
        dict for {name arrival} [sram_arrivals] {
            set count [expr {int(floor(($mean - $arrival) / $step + 0.25))}]
            if {$count > 0} {
                insert_delay $name $count
                incr inserted $count
            }
        }
        puts [format "clock balance: round %d, leaves %.3f to %.3f ns, target %.3f ns, %d buffers" \
            $round [lindex $sorted 0] [lindex $sorted end] $target $inserted]
        global_connect
        detailed_placement
        if {[llength $estimate]} {
            estimate_parasitics {*}$estimate
        }
    }
    if {[llength $estimate]} {
        set sorted [lsort -real [dict values [leaf_arrivals]]]
        puts [format "clock balance: leaves %.3f to %.3f ns after %d rounds" \
            [lindex $sorted 0] [lindex $sorted end] $rounds]
    }
}
