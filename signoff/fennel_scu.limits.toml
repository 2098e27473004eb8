# Fennel-SCU top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                      # twice the top level's own estimate of 25,000

[limits]
ir_drop_pct = 0.8                  # 2% at 1.25 times peak, shared equally with the partition

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_sys"
modes = ["func", "dma_off"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func", "dma_off"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "core*"
modes = ["func", "dma_off"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dma*"
modes = ["func", "dma_off"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mem_*"
modes = ["func", "dma_off"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func", "dma_off"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "throughput_margin"       # lines per kilocycle above min(500, entries * 1000 / 160)
value = "bench_lines_per_kcycle - min(500, bench_order_entries * 1000 / 160)"
min = 0

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 3:2 die from 62% per region
max = 9200000
