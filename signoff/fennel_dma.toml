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

# the tag macros of the top, which the testbench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cl_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "evchk*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 2.5]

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

# ports that the protocol fixes or that carry nothing the partition needs
[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_awlen", "mem_awsize", "mem_awburst"]
reason = "every memory transaction is one line in two 128-bit beats of an INCR burst"

[[allow]]
what = "unread_input"
names = ["dma*_arlock", "dma*_awlock"]
reason = "exclusive access is not supported, and the ports answer OKAY as AXI allows"

[[allow]]
what = "unread_input"
names = ["dma*_wlast"]
reason = "each port counts the W beats from AWLEN"

[[allow]]
what = "unread_input"
names = ["dma*_arsize[2]", "dma*_awsize[2]"]
reason = "a 64-bit port takes sizes up to 8 bytes, so bit 2 of the size is always low"

[[allow]]
what = "unread_input"
names = ["mem_bresp[0]", "mem_rresp[0]"]
reason = "SLVERR and DECERR are both taken as an error, and EXOKAY never comes back for a normal access"

# Power and the static drop are taken over the workload's streaming window, which is its peak. The run
# spends its first part in reset and filling dirty lines with the partition idle, and drains at the end.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The deck's extra rules are left out at this size, as the release bars do. With them the
# partition's deck ran for over two hours and, beside the other checks, past the machine's memory.
[decks]
extra_rules = false
