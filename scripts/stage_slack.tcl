#------------------------------------------------------------------------------
# stage_slack.tcl    Slack of the SRAM read and transport stages
#------------------------------------------------------------------------------

# Run in openroad on CHECK_DB with CHECK_SPEF at the slow corner, in func.
# Prints the worst setup slack of each stage that review findings R2 and R10
# depend on, and exits 1 when a stage has no path or fails.

foreach name {CHECK_DB CHECK_SPEF SDC_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name does not name a readable file"
        exit 1
    }
}

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

# Read: SRAM outputs to their capture registers at each port face.
# Transport: capture registers to the step and trim registers beside the
# refill engine in the channel band.
# Request: the refill engine's pick to the SRAM address pins.
set failures 0
proc report_stage {stage args} {
    global failures

    # An empty set of pins or cells selects no path
    set empty 0
    foreach {option objects} $args {
        if {![llength $objects]} {
            set empty 1
        }
    }
    set paths {}
    if {!$empty} {
        set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "FAIL  $stage: no path"
        incr failures
        return
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "FIGURE stage_slack %-16s %7.3f ns  %s -> %s" $stage $slack $start $end]
    if {$slack < 0} {
        incr failures
    }
}

set macros "g_bank*/u_memory/u_sram/u_macro"
report_stage "read port 0" -through [get_pins -quiet $macros/dout0*]
report_stage "read port 1" -through [get_pins -quiet $macros/dout1*]
report_stage "transport step" \
    -from [get_cells -quiet {g_bank*/u_memory/port0_word*}] -to [get_pins -quiet {g_bank*/u_memory/step_*/D}]
report_stage "transport trim" \
    -from [get_cells -quiet {g_bank*/u_memory/trim_word*}] -to [get_pins -quiet {g_bank*/u_memory/trim_*/D}]
report_stage "request address" -to [get_pins -quiet "$macros/addr0* $macros/addr1*"]

puts [expr {$failures ? "STAGE SLACK FAIL" : "STAGE SLACK PASS"}]
exit [expr {$failures ? 1 : 0}]
