# Fennel-SCU DMA-side partition
include = "signoff/fennel_dma.limits.toml"
design = "designs/fennel_dma.json"

[vars]
layout = "build/layout/fennel_dma"

[files]
synth = "build/syn/fennel_dma/fennel_dma.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fennel_dma.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fennel_dma.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets of the partition, as the constraints derive them from the top's paths
[[timing.port]]
name = "dma_idle"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "mem_error"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dma*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "lk_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cl_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "evchk*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fwd_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.6]
output_ns = [0.0, 10.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
