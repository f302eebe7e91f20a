# fbd_chip: the specification's limits for the whole chip

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 30,000-cell estimate
cells = 60000

[limits]
# 2% static drop at 1.25 times each mode's peak power, restated at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_mem", "sdram_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# read-data capture clock, looped back through the sdram_clk pad
[[timing.clock]]
name = ["clk_mem_fb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
optional = true

[[timing.clock]]
name = ["clk_pix", "video_clk"]
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = ["clk_host", "host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift clocks
[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_shift0", "clk_shift1", "clk_shift2", "clk_shift3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# scan capture on the same clocks, with the clk_core pad at 40 MHz
# (optional until the capture mode is built)
[[timing.clock]]
name = ["clk_test"]
modes = ["capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = ["clk_shift0", "clk_shift1", "clk_shift2", "clk_shift3"]
modes = ["capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
optional = true

# functional interfaces, against their forwarded clocks at the pins
# Board load 8 pF: the pad's tables end at 10 pF on its pad pin, which has
# 0.37 pF of its own.
[[timing.port]]
name = ["sdram_*"]
modes = ["func"]
input_ns = [2.5, 5.5]
output_ns = [-0.8, 4.5]
load_ff = 8000

[[timing.port]]
name = ["video_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
load_ff = 8000

# scan data pins in shift, against the shift clocks at the clk_core pin
[[timing.port]]
name = ["sdram_dq*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = ["video_*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 8000

# engine throughput in core cycles a tile, at XFORM_LANES = 4
[[goal]]
figure = "bench_fill_cycles_per_tile"
max = 8.0

[[goal]]
figure = "bench_copy_cycles_per_tile"
max = 8.0

[[goal]]
figure = "bench_palette_cycles_per_tile"
max = 8.0

[[goal]]
figure = "bench_transform_cycles_per_tile"
max = 48.0

# outline fixed at RTL freeze: 2,721.6 um core for 53% utilisation, 3,507.84 um die
[[goal]]
figure = "die_area_um2"
max = 12305000
