# Carport-SEQ sign-off limits, from the specification

kind  = "block"
kit   = "sky130hd"
cells = 74000                # ceiling: twice the planned 37,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0    # estimate, typical-only model

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "clk_data"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports, functional mode
[[timing.port]]
name      = "rail_sel*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "fire_trig"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "fault_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "pd_*"
modes     = ["func"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Ports, scan shift: every port at 20% of the tester period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every mode
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput
[[goal]]
figure = "bench_edges_per_fire"
min    = 3840

# Outline, fixed at RTL freeze: 45% starting utilization over the core less
# the keep-out gives a 3,266.46 x 2,050.88 um die (6,699,117 um2)
[[goal]]
figure = "die_area_um2"
max    = 6700000

# Power of the logic on the workload, the SRAM estimate left out
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 36.0
