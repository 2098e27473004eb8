# Fennel-SCU DMA-side partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 160000                     # twice the partition's own estimate of 80,000

[limits]
ir_drop_pct = 0.8                  # 2% at 1.25 times peak, shared equally with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"            # partition block at RTL freeze, from 62% of its region
max = 7200000
