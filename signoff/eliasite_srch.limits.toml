# Eliasite-SRCH sign-off limits, from the specification's targets

kind = "block"
kit = "sky130hd"

# Ceiling of twice the planned 37,000 cells; synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3.0

[timing]
# Crossings and asynchronous inputs: one core clock period
max_delay_ns = 12.8

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["core_clk", "fe_clk", "apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# Front-end samples, 45% of 32.552 ns
[[timing.port]]
name = ["fe_valid", "fe_data*"]
modes = ["func"]
input_ns = [0.0, 14.6]

# Finger records to the abutting rake block, 40% of 12.8 ns
[[timing.port]]
name = ["fgr_valid", "fgr_data*"]
modes = ["func"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["fgr_ready"]
modes = ["func"]
input_ns = [0.0, 5.1]

# APB from a distant bridge, 55% of 20 ns
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 11.0]

# Every port in scan shift: 40% of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port in both modes
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 6.0 }

# Search throughput: 512 hypotheses x 1,024 chips over the lanes, with overhead
[[goal]]
figure = "search_overhead"
value = "bench_search_cycles * bench_lanes / 524288.0"
max = 1.05

# One search, solve and ranking inside a 0.667 ms slot at 12.8 ns
[[goal]]
figure = "bench_slot_cycles"
max = 52083

# Outline fixed at RTL freeze: 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 5150000
max = 5158000

# Rectangle about 1.6:1, long side south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# Base for metal-only changes: the workload's power and the standard-cell area, spares included,
# held to 1.2's figures with the spares' own share
[[goal]]
figure = "power_mw"
max = 93.0

[[goal]]
figure = "cell_area_um2"
max = 607000
