#------------------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clock pins and timing repair
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# SRAM clock pins off the net
#------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins leave the clock net here and join the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Non-default rules on the trunk stopped repair after the tree elsewhere on
# this kit, so the tree keeps default rules.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

#------------------------------------------------------------------------------
# SRAM clock pins on the register tree
#------------------------------------------------------------------------------

# Each pin joins the leaf net of the nearest register of its own bank
# memory, which captures the SRAM's read data.
foreach iterm $sram_pins {
    set macro [[$iterm getInst] getName]
    set prefix [string range $macro 0 [expr {[string first u_sram/ $macro] - 1}]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        error "cts: no shape for $macro/[[$iterm getMTerm] getName]"
    }
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $clock_pin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register under $prefix for $macro"
    }
    $iterm connect [$best getNet]
    puts [format "cts: %s/%s on %s (%.0f um from %s)" $macro [[$iterm getMTerm] getName] \
        [[$best getNet] getName] [expr {$best_distance / 1000.0}] [[$best getInst] getName]]
}

#------------------------------------------------------------------------------
# Constraints after the tree
#------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only read once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Legalization and repair
#------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_clock_slack

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_slack
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
