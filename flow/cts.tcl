#------------------------------------------------------------------------------
# cts.tcl    Clock trunk, trees, clock gates and SRAM clock drivers
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Sinks off the net
#------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins leave the net here and get drivers of
# their own once the register tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            lappend sram_pins $iterm
        }
    }
}

# Each clock gate drives one buffer, which drives its 22 or 32 registers.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

#------------------------------------------------------------------------------
# Bands of clk_core
#------------------------------------------------------------------------------

# The SRAM rows split the core into the channel band, the access channel and
# the control band, and the column gaps join them.
set rows    {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
        dict set columns [$box xMin] [$box xMax]
    }
}
set row_edges [lsort -integer -index 0 [lmap {low high} $rows { list $low $high }]]
lassign [lindex $row_edges 0] lower_bottom lower_top
lassign [lindex $row_edges end] upper_bottom upper_top

set clock_port [$block findBTerm clk_core]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The spine runs up the column gap nearest the clock pin
set column_edges [lsort -integer -index 0 [lmap {low high} $columns { list $low $high }]]
set spine_x ""
for {set index 1} {$index < [llength $column_edges]} {incr index} {
    set gap_low  [lindex $column_edges [expr {$index - 1}] 1]
    set gap_high [lindex $column_edges $index 0]
    set centre [expr {($gap_low + $gap_high) / 2}]
    if {$spine_x eq "" || abs($centre - $pin_x) < abs($spine_x - $pin_x)} {
        set spine_x $centre
    }
}

proc band_of {y} {
    global lower_bottom lower_top upper_bottom upper_top
    if {$y < ($lower_bottom + $lower_top) / 2} {
        return channel
    } elseif {$y < ($upper_bottom + $upper_top) / 2} {
        return access
    }
    return control
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

# Every register and clock gate of clk_core leaves the port net for the tap
# of its band and slice: eight slices in the channel band, one a bank, and
# four in the access channel and the control band.
set slices {channel 8 access 4 control 4}
set core  [$block getCoreArea]
set sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set band  [band_of $y]
    set slice [expr {min([dict get $slices $band] - 1,
        int(($x - [$core xMin]) * [dict get $slices $band] / double([$core dx])))}]
    dict lappend sinks "$band $slice" $iterm
}

set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# clkbuf_16 at the centre of the loads, driving them from a new net
proc centre_buffer {name loads} {
    global block tap_master
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set buffer [odb::dbInst_create $block $tap_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $x $y $buffer $net]
}

# Each slice has two taps on one trunk net, one for its clock gates and one
# for its ungated registers. The gated side ends in a gate and a gate
# buffer, so the other side takes the same delay once, ahead of its tap
# (balance_taps), rather than in front of every leaf.
set taps {}
set tree_nets {}
dict for {key members} $sinks {
    lassign $key band slice
    set groups {gated {} free {}}
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            dict lappend groups gated $iterm
        } else {
            dict lappend groups free $iterm
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set slice_taps {}
    dict for {kind group} $groups {
        if {[llength $group]} {
            lassign [centre_buffer clktap_${kind}_${band}_$slice $group] x y buffer net
            lappend slice_taps $buffer
            lappend tree_nets [$net getName]
        }
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    dict lappend taps $band [list $x $y $slice_taps]
    puts [format "cts: taps %s %d at (%.0f, %.0f) um, %d gates and %d registers" $band $slice \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength [dict get $groups gated]] [llength [dict get $groups free]]]
}

#------------------------------------------------------------------------------
# Trunk
#------------------------------------------------------------------------------

# A buffer every 400 um at most keeps the trunk's edges sharp.
set trunk_count 0
proc trunk_buffer {net x y} {
    global block tap_master trunk_count
    set buffer [odb::dbInst_create $block $tap_master clktrunk_[incr trunk_count]]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block clk_core_trunk_$trunk_count]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    return [list $buffer $output]
}

# Net that arrives at (x, y) from net driven at (from_x, from_y), along one
# leg and then the other
proc trunk_run {net from_x from_y x y vertical_first} {
    global dbu
    set step [expr {400 * $dbu}]
    if {$vertical_first} {
        set legs [list [list $from_x $from_y $from_x $y] [list $from_x $y $x $y]]
    } else {
        set legs [list [list $from_x $from_y $x $from_y] [list $x $from_y $x $y]]
    }
    foreach leg $legs {
        lassign $leg x1 y1 x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set count  [expr {int(ceil($length / double($step))) - 1}]
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {$index / double($count + 1)}]
            lassign [trunk_buffer $net [expr {$x1 + ($x2 - $x1) * $fraction}] \
                [expr {$y1 + ($y2 - $y1) * $fraction}]] buffer net
        }
    }
    return $net
}

# Binary tree over a band's taps, sorted west to east, with a buffer at the
# centre of each half
proc trunk_branch {net x y taps} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] tap_x tap_y slice_taps
        set net [trunk_run $net $x $y $tap_x $tap_y 0]
        foreach tap $slice_taps {
            [$tap findITerm A] connect $net
        }
        return
    }
    set half [expr {[llength $taps] / 2}]
    foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap tap $part { lindex $tap 0 }]] / double([llength $part])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap tap $part { lindex $tap 1 }]] / double([llength $part])}]
        set arrived [trunk_run $net $x $y $centre_x $centre_y 0]
        lassign [trunk_buffer $arrived $centre_x $centre_y] buffer branch
        trunk_branch $branch $centre_x $centre_y $part
    }
}

# The root buffer sits at the pin. Each band gets a spine of its own up the
# column gap to its centre line, and a tree over its taps from there.
set port_net [$clock_port getNet]
lassign [trunk_buffer $port_net $pin_x [expr {$pin_y + 10 * $dbu}]] root root_net
dict for {band band_taps} $taps {
    set band_taps [lsort -integer -index 0 $band_taps]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap tap $band_taps { lindex $tap 1 }]] / double([llength $band_taps])}]
    set spine [trunk_run $root_net $pin_x $pin_y $spine_x $centre_y 0]
    lassign [trunk_buffer $spine $spine_x $centre_y] buffer band_net
    trunk_branch $band_net $spine_x $centre_y $band_taps
}
puts "cts: trunk of $trunk_count buffers, spine at x [expr {$spine_x / double($dbu)}] um"

#------------------------------------------------------------------------------
# Roots of clk_data and clk_reg
#------------------------------------------------------------------------------

# Built from the port, the clk_reg tree had its first buffer at its sinks'
# centre, and the port drove 0.32 pF to it: 2.4 ns of slew at ss_100C_1v60
# on global-route parasitics (run P10). Each of the two clocks gets a buffer
# 10 um inside its pin and one every 400 um on the way to its sinks' centre,
# and its tree is built from there.
set port_root_nets {}
foreach name {clk_data clk_reg} {
    set port [$block findBTerm $name]
    set box  [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + 10 * $dbu, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - 10 * $dbu))}]
    set y [expr {max([$core yMin] + 10 * $dbu, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - 10 * $dbu))}]
    set net   [$port getNet]
    set loads [$net getITerms]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set length [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    set count  [expr {max(1, int(ceil($length / (400.0 * $dbu))))}]
    set driven $net
    for {set index 0} {$index < $count} {incr index} {
        # The first buffer at the pin, the others along x first, then y
        set fraction [expr {$index / double($count)}]
        set along [expr {$fraction * $length}]
        set leg_x [expr {abs($centre_x - $x)}]
        if {$along <= $leg_x} {
            set buffer_x [expr {$x + ($centre_x > $x ? 1 : -1) * $along}]
            set buffer_y $y
        } else {
            set buffer_x $centre_x
            set buffer_y [expr {$y + ($centre_y > $y ? 1 : -1) * ($along - $leg_x)}]
        }
        set buffer [odb::dbInst_create $block $tap_master clkport_${name}_$index]
        $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_port_$index]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $driven
        set driven $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    lappend port_root_nets [$driven getName]
    puts [format "cts: %s from (%.0f, %.0f) um through %d buffers to %d sinks" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count [llength $loads]]
}

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Trees are built below the taps and from the other clocks' ports only, so
# the trunk stays as placed and nothing is built behind a clock gate. The
# clock gates are sinks like the registers (-no_insertion_delay).
clock_tree_synthesis -sink_clustering_enable -apply_ndr none -no_insertion_delay \
    -clk_nets [concat $tree_nets $port_root_nets] -dont_use_dummy_load \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

#------------------------------------------------------------------------------
# Gate buffers
#------------------------------------------------------------------------------

proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        return NULL
    }
    return [$input getNet]
}

# Driven by the gate alone, the 22 or 32 registers of a gate saw 456 ps of
# clock slew at tt_025C_1v80 (run P9), and through a clkbuf_8 up to 0.41 ns
# at ss_100C_1v60, so each gate drives them through clkbuf_16 buffers at
# their centre.
set gate_buffer_count 0

# A clkbuf_16 at the centre of a group of loads, driven from net
proc gate_buffer {name net loads} {
    lassign [centre_buffer $name $loads] x y buffer
    [$buffer findITerm A] connect $net
}

# One clkbuf_16 for 22 to 32 registers still gave up to 173 ps of clock
# slew at tt_025C_1v80 behind 19 gates (run C10, limit 150 ps), so a gate
# with more than 16 registers drives two, each for the half of them on its
# side of their median along the longer side of their box.
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set name clkgate_buf_[incr gate_buffer_count]
    if {[llength $loads] <= 16} {
        gate_buffer $name $gated [lmap load $loads { lindex $load 2 }]
        continue
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set loads [lmap load [lsort -integer -index $axis $loads] { lindex $load 2 }]
    set half [expr {[llength $loads] / 2}]
    gate_buffer $name $gated [lrange $loads 0 [expr {$half - 1}]]
    gate_buffer ${name}_b $gated [lrange $loads $half end]
}

#------------------------------------------------------------------------------
# SRAM clock drivers
#------------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer beside the macro, driven from the net
# two levels above the nearest leaf or tap buffer, so that it arrives early
# whatever the wire to it. Delay buffers later bring it to the registers'
# mean arrival.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clktap_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffers of clk_core"
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach iterm $sram_pins {
    set macro [$iterm getInst]
    set pin   [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        error "cts: no shape for [$macro getName]/$pin"
    }
    set box [$macro getBBox]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set y [expr {[$box yMin] - 10 * $dbu}]
    } else {
        set y [expr {[$box yMax] + 4 * $dbu}]
    }

    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set bank [regsub -all {[^0-9]} [lindex [split [$macro getName] .] 0] ""]
    set name "clkbuf_sram_${bank}_$pin"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    set source [parent_net [[$best findITerm A] getNet]]
    if {$source eq "NULL"} {
        set source [[$best findITerm A] getNet]
    }
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s driven by %s from %s (%.0f um to %s)" [$macro getName] $pin $name \
        [$source getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}

global_connect
detailed_placement

#------------------------------------------------------------------------------
# Balance
#------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
balance_taps clktap_ -placement
balance_clock 3 -placement 0.98

check_placement -verbose
write_db $::env(STAGE_OUTPUT)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

report_clock_skew -digits 3
report_design_area
