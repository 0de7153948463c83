#------------------------------------------------------------------------------
# repair.tcl    Slew, load, setup and hold under the new wire RC
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
read_corner_spef

# The fanout count crashes this OpenSTA (CheckFanouts), so only slew and
# capacitance are counted.
proc report_electrical {title} {
    puts [format "electrical %-7s slew %5d  capacitance %5d" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_clock_slack
set before [snapshot $block]

# Nets that change get Steiner estimates with the new layer RC, the rest
# keep their extracted parasitics. Estimates from global routes stop with
# RSZ-0074 here, because the guides of nets that gained antenna diodes do
# not reach the diodes.
est::set_parasitics_src placement

#------------------------------------------------------------------------------
# Slew and load
#------------------------------------------------------------------------------

# The repair plans its buffers on straight wires, so long nets that detour
# keep their slew through it (run T2). The flow's procedures put buffers
# along their global-route paths first.
source [file join [file dirname [info script]] .. flow detour.tcl]

# The flow holds scan_mode at 0, which hides its net from slew repair. Sign-off
# checks that net too, so the case is taken off for this step alone.
unset_case_analysis [get_ports scan_mode]
report_electrical before
detour_buffers 500
report_electrical detours
repair_design
report_electrical after
set_case_analysis 0 [get_ports scan_mode]

#------------------------------------------------------------------------------
# Timing
#------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

#------------------------------------------------------------------------------
# Result
#------------------------------------------------------------------------------

flag_changes $block $before [snapshot $block]
if {[report_banned $block after]} {
    error "repair used a banned master"
}

write_db $::env(STAGE_OUTPUT)

report_clock_slack
report_electrical final
report_design_area
