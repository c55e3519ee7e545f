# Pulse-timing back end, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the top's own estimate of 16,000 instances

[limits]
ir_drop_pct = 1.0                  # top's share of 2% at 1.25x workload power (1.6% at 1x), partitions 0.6%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# configuration ring
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# test access port
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.23]

# digitizer ports
[[timing.port]]
name = "dig*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# result port
[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# configuration ring data
[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# test access port data
[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trst_n"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tdo*"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput at the planned lane count: one clean pulse every 144/L + 10 cycles, four passes a pair
[[goal]]
figure = "clean_cycles_over_budget"
value = "bench_clean_cycles - (144 / bench_lanes + 10)"
max = 0.0

[[goal]]
figure = "pair_cycles_over_budget"
value = "bench_pair_cycles - 4 * (144 / bench_lanes + 10)"
max = 0.0

# outline, fixed at RTL freeze: 4,221.60 x 2,109.24 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 8904300
max = 8904400

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
