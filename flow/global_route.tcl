#------------------------------------------------------------------------------
# global_route.tcl    Global route and congestion report
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Signals and clocks stay on met1 to met4. Met5 carries power only.
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve room on met1 for cell pins and rails, and some on met2 for pin
# access. The placer never reads these, since they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set reports [file join $::env(FLOW_BUILD) reports]
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports $::env(STAGE_NAME)_congestion.rpt]
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -global_routing
report_clock_slack
