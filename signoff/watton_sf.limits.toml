kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells
cells = 64000

[limits]
# 2% per core rail at 1.25 times full-load power is 1.6% at full load
ir_drop_pct = 1.6

[power]
workload = "test=full_load"

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 8.333

# every clock, every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333

[[timing.clock]]
name = "hit_clk"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0

# forwarded clock, a third of clk
[[timing.clock]]
name = "out_clk*"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# hit link, both edges of hit_clk
[[timing.port]]
name = ["hit_data*", "hit_cmd"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
both_edges = true
against = "pin"

# stub and readout lines against out_clk
[[timing.port]]
name = ["stub_data*", "ro_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.5]
both_edges = true
against = "pin"

# register ring
[[timing.port]]
name = ["ring_in", "ring_load"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
against = "pin"

# scan shift on the hit and stub pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# one crossing every three core clocks at full load
[[goal]]
figure = "bench_cycles_per_crossing"
max = 3.0

# hit-to-stub latency in core clocks
[[goal]]
figure = "bench_max_hit_to_stub_clocks"
max = 24

# pad-limited outline at RTL freeze: 23 pads at minimum pitch on the west, south and east sides, 2,480 um square
[[goal]]
figure = "die_area_um2"
max = 6151000
