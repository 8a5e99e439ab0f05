# Egress reassembly buffer, bank partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Planned cells: the requirements' estimate of 15,000 a partition
cells = 15000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Outline set at RTL freeze: 2,769.1 x 529.2 um, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1466000
