kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# Crossings and asynchronous inputs: under one period of the faster clk_dmap
max_delay_ns = 7.0

# CLOCKS
[[timing.clock]]
name = ["clk_dmap", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# 140 MHz grade: clk_dmap only; the port budgets, hclk and scan shift are the 115 MHz grade's
[[timing.clock]]
name = ["clk_dmap"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["cell_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["prior_*", "llr_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND TURNAROUND
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

# A point takes ceil(64 / lanes) cycles at 64- and 256-QAM, which is 22, 16 and 13 for 3, 4 and 5 lanes
[[goal]]
figure = "excess_cycles_64qam"
value = "bench_cycles_per_point_64qam - (1.5 * bench_lanes ** 2 - 16.5 * bench_lanes + 58)"
max = 0

[[goal]]
figure = "excess_cycles_256qam"
value = "bench_cycles_per_point_256qam - (1.5 * bench_lanes ** 2 - 16.5 * bench_lanes + 58)"
max = 0

# At 16-QAM ceil(16 / lanes) is 6, 4 and 4
[[goal]]
figure = "excess_cycles_16qam"
value = "bench_cycles_per_point_16qam - (bench_lanes ** 2 - 9 * bench_lanes + 24)"
max = 0

[[goal]]
figure = "bench_turnaround_cycles"
max = 40

# OUTLINE
# Fixed at RTL freeze: 53% starting utilization over the frozen netlist's cells and SRAMs,
# a 1.6:1 core, and the margins to the die, give 2,324.64 x 1,425.06 um
[[goal]]
figure = "die_area_um2"
min = 3312700
max = 3312800

[[goal]]
figure = "die_width_um"
min = 2324.6
max = 2324.7

[[goal]]
figure = "die_height_um"
min = 1425.0
max = 1425.1
