# Egress reassembly buffer, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Planned cells: the requirements' estimate of 14,000 at the top
cells = 14000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
# The block carries its own metal fill and the chip fills nothing inside its
# outline, so the kit's density rules hold on the block's GDS.
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_append_latency"
max = 7

# Outline set at RTL freeze: 3,595.2 x 2,396.5 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 8616000
