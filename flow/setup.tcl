#------------------------------------------------------------------------------
# setup.tcl    Libraries, corners, parasitics and constraints per stage
#------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)

# Probe cells carry metal on every layer, and the low-power family needs
# supplies that this block does not have.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

#------------------------------------------------------------------------------
# Wire parasitics
#------------------------------------------------------------------------------

# Via resistances come from the platform. Layer resistance and capacitance are
# taken from the kit's extraction rules, maximum at the slow corner and
# minimum at the fast one, as sign-off extracts them.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Each layer's rule tables give resistance for a minimum-width wire and, over
# the substrate, coupling and fringe capacitance per side. A wire with
# neighbours at twice the minimum spacing on both sides stands for a routed one.
proc set_rules_rc {corner rules} {
    set file [open $rules]
    set text [read $file]
    close $file
    foreach index {1 2 3 4 5 6} layer {li1 met1 met2 met3 met4 met5} {
        set table "Metal $index RESOVER 0\nDIST count \\d+ width \\S+\n\\S+ \\S+ \\S+ (\\S+)"
        if {![regexp $table $text -> resistance]} {
            error "no resistance for $layer in $rules"
        }
        set table "Metal $index OVER 0\nDIST count \\d+ width \\S+\n\[^\n\]+\n\\S+ (\\S+) (\\S+)"
        if {![regexp $table $text -> coupling fringe]} {
            error "no capacitance for $layer in $rules"
        }
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {2 * ($coupling + $fringe)}]
    }
}

set_rules_rc slow $::env(SLOW_RC_RULES)
set_rules_rc fast $::env(FAST_RC_RULES)
foreach corner {slow fast} {
    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met3
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)

# A fanout limit for the flow alone. It makes the resizer build balanced
# trees for scan_en and the resets, which reach every register, where slew
# repair alone strings buffers in a chain.
set_max_fanout 32 [current_design]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Worst and total negative setup slack of each clock at the slow corner, and
# worst hold slack at the fast corner. A path found is freed by the next
# search, so each slack is read at once.
proc report_clock_slack {} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group $clock -corner slow -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        set setup [get_property [find_timing_paths -path_group $clock -corner slow -path_delay max] slack]
        set hold  [get_property [find_timing_paths -path_group $clock -corner fast -path_delay min] slack]
        puts [format "timing: %-9s setup WNS %7.3f ns  TNS %9.3f ns  (%d endpoints)  hold WNS %7.3f ns" \
            $clock $setup $total $count $hold]
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
