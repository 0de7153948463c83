#------------------------------------------------------------------------------
# route_check.tcl    Global route of the placed design
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Signals and clocks stay on met1 to met4. Met5 carries power only.
set_routing_layers -signal met1-met4 -clock met3-met4

# Light reserves only. Every north-south wire must detour through the
# column gaps, and heavier reserves left the access channel too narrow for
# those detours, so the router crossed the SRAMs instead.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set reports [file join $::env(FLOW_BUILD) reports]
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports $::env(STAGE_NAME)_congestion.rpt]

# The guides give the congestion map
write_guides [file join $reports $::env(STAGE_NAME).guide]
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -global_routing
report_clock_slack
