#------------------------------------------------------------------------------
# carport_seq.sdc    Timing constraints, functional and scan shift modes
#------------------------------------------------------------------------------

# SIGNOFF_MODE selects func or shift. The flow's own sessions leave it unset
# and get the func clocks with scan_en free, so shift paths also get hold
# repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "carport_seq.sdc: unknown mode '$mode'"
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 50.0
    set data_period 50.0
    set reg_period  50.0
} else {
    set core_period 12.5
    set data_period 16.0
    set reg_period  40.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_data -period $data_period [get_ports clk_data]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

foreach clock {clk_core clk_data clk_reg} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------

# Functional mode holds both test inputs low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# The flow's sessions hold scan_mode low too. Left free, the reset bypass
# and the clock-gate test enable form paths between the asynchronous clocks
# that no sign-off mode has.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Shift holds only scan_mode, so the scan_en net to every scan flop is timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
}

#------------------------------------------------------------------------------
# Boundary electrical
#------------------------------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no
# cell meets at the slow corner. The flow reads a copy without that limit,
# and this design-wide limit binds those pins instead.
set_max_transition 0.75 [current_design]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, used at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

#------------------------------------------------------------------------------
# clk_core interfaces
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Rails
set budget [expr {$mode eq "shift" ? 10.0 : 5.0}]
set_output_delay {*}$core -max $budget [get_ports rail_sel*]
set_output_delay {*}$core -min 0.0     [get_ports rail_sel*]

# Fire and faults
set budget [expr {$mode eq "shift" ? 10.0 : 5.6}]
set_input_delay {*}$core -max $budget [get_ports fire_trig]
set_input_delay {*}$core -min 0.0     [get_ports fire_trig]

set budget [expr {$mode eq "shift" ? 10.0 : 5.0}]
set_output_delay {*}$core -max $budget [get_ports fault_*]
set_output_delay {*}$core -min 0.0     [get_ports fault_*]

#------------------------------------------------------------------------------
# clk_data interfaces
#------------------------------------------------------------------------------

set data [at_mean_arrival clk_data]

# Print data
set budget [expr {$mode eq "shift" ? 10.0 : 7.2}]
set pd_inputs [get_ports {pd_valid pd_last pd_data*}]
set_input_delay  {*}$data -max $budget $pd_inputs
set_input_delay  {*}$data -min 0.0     $pd_inputs
set_output_delay {*}$data -max $budget [get_ports pd_ready]
set_output_delay {*}$data -min 0.0     [get_ports pd_ready]

#------------------------------------------------------------------------------
# clk_reg interfaces
#------------------------------------------------------------------------------

set reg [at_mean_arrival clk_reg]

# Register port
set budget [expr {$mode eq "shift" ? 10.0 : 18.0}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max $budget $reg_inputs
set_input_delay {*}$reg -min 0.0     $reg_inputs

set budget [expr {$mode eq "shift" ? 10.0 : 16.0}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -max $budget $reg_outputs
set_output_delay {*}$reg -min 0.0     $reg_outputs

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------

# Chains 0 to 13 are clocked by clk_core, 14 by clk_data and 15 by clk_reg.
set budget [expr {$mode eq "shift" ? 10.0 : 2.5}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core -max $budget $core_scan_in
set_input_delay  {*}$core -min 0.0     $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0.0     $core_scan_out

set_input_delay  {*}$data -max $budget [get_ports {scan_in[14]}]
set_input_delay  {*}$data -min 0.0     [get_ports {scan_in[14]}]
set_output_delay {*}$data -max $budget [get_ports {scan_out[14]}]
set_output_delay {*}$data -min 0.0     [get_ports {scan_out[14]}]

set_input_delay  {*}$reg -max $budget [get_ports {scan_in[15]}]
set_input_delay  {*}$reg -min 0.0     [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0.0     [get_ports {scan_out[15]}]

# The scan enable and mode inputs reach registers of all three clocks.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $budget $test_inputs
set_input_delay {*}$core -min 0.0     $test_inputs
set_input_delay {*}$data -max $budget $test_inputs -add_delay
set_input_delay {*}$data -min 0.0     $test_inputs -add_delay
set_input_delay {*}$reg  -max $budget $test_inputs -add_delay
set_input_delay {*}$reg  -min 0.0     $test_inputs -add_delay

# The flow's own sessions time scan_en against the functional clocks, and
# against every pairing of its three input clocks with the registers'. It
# only changes between tester cycles of 50 ns, four clk_core periods. The
# sign-off modes never read this block: func holds scan_en at 0, and shift
# times its net against the 50 ns tester clocks.
if {$mode eq "flow"} {
    # Scan enable settles over four functional cycles
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    # Hold stays at the launch edge, counted in periods of the capturing clock
    set_multicycle_path 3 -hold -end -from [get_ports scan_en]

    # Between clocks the crossing bounds below take the place of the
    # multicycle. One clk_core period is too short for the enable's buffer
    # tree to the clk_data registers, so the enable gets one clk_data period
    # there, as any other path into that clock.
    set_max_delay $data_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_data]
}

#------------------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------------------

# Each reset pin asserts asynchronously and is released through reset
# synchronizers. Its paths are bounded by one period of the fastest clock
# that it reaches.
set reset_bounds [list rst_core_n $core_period rst_data_n $data_period rst_reg_n $reg_period]
foreach {pin bound} $reset_bounds {
    # Reset pin bounded by the fastest clock it reaches
    set_max_delay $bound -ignore_clock_latency -from [get_ports $pin]
    # The synchronizers absorb the release, so no hold check
    set_false_path -hold -from [get_ports $pin]
}

#------------------------------------------------------------------------------
# Clock domain crossings
#------------------------------------------------------------------------------

# Print data enters clk_core through the Gray-coded FIFO, and its pointers
# cross both ways. Register requests and completions cross by toggle
# synchronizers with address and data held. One destination period keeps a
# pointer and its FIFO word, or a toggle and its held fields, within one
# synchronizer cycle. No path joins clk_data and clk_reg.
#
# The read pointer into clk_data can change on consecutive clk_core edges,
# so its bits are bounded by the clk_core period. A wider skew between two
# bits lets a clk_data sample read a code the pointer never held.
set crossings [list \
    clk_data clk_core $core_period \
    clk_core clk_data [expr {min($core_period, $data_period)}] \
    clk_reg  clk_core $core_period \
    clk_core clk_reg  $reg_period]
foreach {from to bound} $crossings {
    # Crossing bounded by one destination period
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Hold has no meaning between asynchronous clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
