# Pulse-timing back end, partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the partition's estimate of 28,000 instances

[limits]
ir_drop_pct = 0.6                  # partition's share of 2% at 1.25x workload power (1.6% at 1x), top 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
# The die's density is judged on the filled, merged GDS at the top, which holds the partitions:
# a partition owns no TopMetal2, since the top's straps cross it.
density = false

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

# partition outline, fixed at RTL freeze (1,040.64 x 1,806.84 um, 64% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 1880200
max = 1880300
