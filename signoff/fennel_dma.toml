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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
