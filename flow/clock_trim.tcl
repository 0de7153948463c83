#------------------------------------------------------------------------------
# clock_trim.tcl    Delay ahead of early clk_core taps and SRAM clock pins
#------------------------------------------------------------------------------

# Sourced by detail_route.tcl, in the session of the first route, after the
# route repair. The taps of clk_core are balanced on placement parasitics at
# the tree stage (cts.tcl), and the route splits them by band: on the
# extracted route of run C15 the control band's taps reached their
# registers at 5.17 to 5.25 ns at ss_100C_1v60 and the other bands' at 5.56
# to 5.79 ns, so the register skew read 0.787 ns against 0.625 ns (plan,
# section 11.1). The SRAM clock pins whose drivers hang on the control
# band's tree came 0.39 to 0.52 ns before the register mean (limit 0.5 ns),
# and the earliest port-path register 0.490 ns (limit 0.5 ns).
#
# Each tap whose earliest register lies more than the skew limit less the
# margin below the latest register gets a chain of clkbuf_2 ahead of its
# input, enough to lift that register over the line; each SRAM clock pin
# more than its limit less the margin before the register mean, as it will
# be once the taps have their chains, gets one ahead of its driver. The
# chains are legalized with every other cell locked, each new net takes the
# guides of the net that it was split from, widened where the legalizer
# moved a buffer out of them, and that net loses its wires, so that the
# router routes them in this session, as the route repair's nets.

# tap_above and sram_arrivals, of the tree stage's balance
source [file join [file dirname [info script]] clock_balance.tcl]
# clock_balance_arrivals, clock_balance_skew and clock_balance_cover: the
# register arrivals as the project's clock-tree check measures them, and
# the guide cover of a moved buffer, shared with the ECO's clock balance
source [file join [file dirname [info script]] .. eco clock_balance.tcl]
# route_copy_guides and route_place_new
source [file join [file dirname [info script]] route_limits.tcl]

# Delay of one clkbuf_2 ahead of a tap or an SRAM clock driver at
# ss_100C_1v60, as the tree stage's balance takes it
set ::clock_trim_step 0.16

# Chain of count clkbuf_2 between the clock input of inst and its net.
# Returns the buffers; the net goes into ::clock_trim_nets and the input's
# place into ::clock_trim_pins, for each buffer.
proc clock_trim_chain {inst count} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set input  [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock trim: [$inst getName] has no connected clock input"
    }
    set net [$input getNet]
    if {![llength [$net getGuides]]} {
        error "clock trim: net [$net getName] ahead of [$inst getName] has no guides"
    }
    lassign [$inst getLocation] x y
    lassign [$input getAvgXY] found pin_x pin_y
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
        set driven [$input getNet]
        set buffer [odb::dbInst_create $block $master [free_name $block inst clktrim_buf]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [free_name $block net clktrim_net]]
        $output setSigType CLOCK
        $input disconnect
        $input connect $output
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $driven
        route_copy_guides $net $output
        dict set ::clock_trim_pins [$buffer getName] [list A [list $pin_x $pin_y] X [list $pin_x $pin_y]]
        lappend buffers $buffer
    }
    dict set ::clock_trim_nets [$net getName] $net
    return $buffers
}

# Late arrival at ss of the registers of each tap: {tap {arrival ...}}
proc clock_trim_taps {arrivals} {
    set taps {}
    set tap_of {}
    foreach item $arrivals {
        lassign $item pin leaf arrival
        if {![dict exists $tap_of $leaf]} {
            set tap [tap_above [sta::sta_to_db_inst [get_cells $leaf]] clktap_]
            if {$tap eq "NULL"} {
                error "clock trim: no tap above $leaf"
            }
            dict set tap_of $leaf [$tap getName]
        }
        dict lappend taps [dict get $tap_of $leaf] $arrival
    }
    return $taps
}

# Inserts the chains, legalizes them and removes the wires of the nets that
# they split. Returns the number of buffers.
proc clock_trim {limit sram_limit margin derate} {
    set block [ord::get_db_block]
    set step  $::clock_trim_step
    set ::clock_trim_nets {}
    set ::clock_trim_pins {}

    set arrivals [clock_balance_arrivals $derate]
    set values [lmap item $arrivals { lindex $item 2 }]
    set high  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set floor [expr {$high - ($limit - $margin)}]
    puts [format "clock trim: skew %.3f ns, mean %.3f ns; taps with a register before %.3f ns get buffers" \
        [expr {$high - [tcl::mathfunc::min {*}$values]}] $mean $floor]

    # Taps, and the register mean that their chains will give
    set buffers {}
    set lifted 0.0
    dict for {tap values} [clock_trim_taps $arrivals] {
        set low   [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        set count [expr {$low < $floor ? int(ceil(($floor - $low) / $step)) : 0}]
        # A tap whose spread exceeds the line would overtake the latest
        set count [expr {min($count, int(floor(($high - $late) / $step)))}]
        puts [format "clock trim: %s, %d registers, %.3f to %.3f ns, mean %.3f ns, %d buffers" $tap \
            [llength $values] $low $late \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $count]
        if {$count} {
            lappend buffers {*}[clock_trim_chain [$block findInst $tap] $count]
            set lifted [expr {$lifted + [llength $values] * $count * $step}]
        }
    }
    set mean [expr {$mean + $lifted / [llength $arrivals]}]

    # SRAM clock pins against that mean
    set sram_floor [expr {$mean - ($sram_limit - $margin)}]
    dict for {driver arrival} [sram_arrivals] {
        set arrival [expr {$arrival / $derate}]
        set count [expr {$arrival < $sram_floor ? int(ceil(($sram_floor - $arrival) / $step)) : 0}]
        puts [format "clock trim: SRAM clock driver %s at %.3f ns, %+.3f ns from the mean, %d buffers" \
            $driver $arrival [expr {$arrival - $mean}] $count]
        if {$count} {
            lappend buffers {*}[clock_trim_chain [$block findInst $driver] $count]
        }
    }
    if {![llength $buffers]} {
        return 0
    }
    set widened [route_place_new $buffers $::clock_trim_pins $::clock_trim_nets]
    puts "clock trim: [llength $buffers] buffers, $widened guides widened,\
        wires of [dict size $::clock_trim_nets] nets removed"
    return [llength $buffers]
}
