# pvd: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 8.0

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Clocks, scan shift mode: every domain shifts from the core clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# West: lane inputs, window referenced to the lane clock pin
[[timing.port]]
name = ["lane_data*", "lane_mark*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# East: pin data and vector strobe to the timing generators
[[timing.port]]
name = ["pin_out*", "vec_strobe"]
modes = ["func"]
output_ns = [0.0, 5.5]

# North: APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 9.0]

# South: tester sync strobe
[[timing.port]]
name = "sync_strobe"
modes = ["func"]
input_ns = [0.0, 6.0]

# Sustained workload: one vector per core cycle at 80 MHz
[[goal]]
figure = "bench_mvectors_per_s"
min = 80.0

# Outline at RTL freeze: standard cells and SRAMs at 46% of the core, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 5.10e6
