#------------------------------------------------------------------------------
# scan_chains.tcl    Scan chains stitched by clock and location
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

#------------------------------------------------------------------------------
# Scan flops by clock
#------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_data clk_reg}} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
}
dict for {clock members} $flops {
    puts "scan: [llength $members] flops on $clock"
}

# A synchronizer's first stage takes its data from another clock or straight
# from a port, through any buffers that placement put in. A chain must not
# end there, or capture would sample an asynchronous value into the tester.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            set source [clock_root [$driver findITerm CLK]]
            return [expr {$source ne "" && $source ne $clock}]
        }
        if {[$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------

# Chains 0 to 13 take clk_core, cut into vertical strips of equal count, and
# run up each strip. Chain 14 takes clk_data and chain 15 clk_reg.
set chains {}
set core [lsort -integer -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [dict get $flops clk_core]]
set strips 14
set size [expr {double([llength $core]) / $strips}]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {round($strip * $size)}]
    set last  [expr {round(($strip + 1) * $size) - 1}]
    lappend chains clk_core [lrange $core $first $last]
}
lappend chains clk_data [dict get $flops clk_data]
lappend chains clk_reg  [dict get $flops clk_reg]

set scan_enable [[$block findBTerm scan_en] getNet]

# Whether an output of the instance reaches another pin or a port
proc drives_a_load {inst} {
    foreach iterm [$inst getITerms] {
        set output_net [$iterm getNet]
        if {[$iterm isOutputSignal] && $output_net ne "NULL"
            && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# The chain order goes beside the database, for the flush simulation
set order [open [file rootname $::env(STAGE_OUTPUT)].chains w]

set index 0
foreach {clock members} $chains {
    set members [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $members]

    # Move a first stage off the end
    set position [expr {[llength $members] - 1}]
    while {$position > 0 && [first_stage [lindex $members $position] $clock]} {
        incr position -1
    }
    if {$position < [llength $members] - 1} {
        set tail [lindex $members $position]
        set members [linsert [lreplace $members $position $position] end $tail]
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
    }

    # scan_out was tied low in the RTL. The tie cell goes once nothing reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
        set ties {}
        foreach iterm [$tied getITerms] {
            lappend ties [$iterm getInst]
        }
        foreach tie $ties {
            if {![drives_a_load $tie]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $index on $clock, [llength $members] flops"
    puts $order "chain $index $clock [llength $members]"
    foreach inst $members {
        puts $order [$inst getName]
    }
    incr index
}
close $order

# A buffer that drove scan_out from a tie cell goes above, and its tie cell
# is left without a load. Unconnected, it sits wherever global placement
# left it, the keep-out included, so every such tie cell goes too.
set unloaded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    if {![drives_a_load $inst]} {
        foreach iterm [$inst getITerms] {
            set output_net [$iterm getNet]
            if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $output_net
            }
        }
        odb::dbInst_destroy $inst
        incr unloaded
    }
}
puts "scan: $unloaded tie cells without a load removed"

write_db $::env(STAGE_OUTPUT)
