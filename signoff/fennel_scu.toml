# Fennel-SCU top level, with the DMA-side partition as a hardened block
include = "signoff/fennel_scu.limits.toml"
design = "design.json"

[vars]
layout = "build/layout/fennel_scu"
partition = "build/layout/fennel_dma"

[files]
synth = "build/syn/fennel_scu/fennel_scu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fennel_scu.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "dma_off"
sdc = ["flow/sdc/fennel_scu.sdc"]
vars = { SDC_MODE = "dma_off" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fennel_scu.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets that the limits leave to the project: the north pins in every mode, and every port
# in shift, where the register flops run on clk_sys
[[timing.port]]
name = "scan_*"
modes = ["func", "dma_off"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]

[[timing.port]]
name = "pwr_sw_en"
output_ns = [0.0, 3.3]

[[timing.port]]
name = "irq"
output_ns = [0.0, 9.0]

[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "dma*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fennel_dma"
lef = "$partition/fennel_dma.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/fennel_dma_slow.lib", typical = "$partition/fennel_dma_typ.lib", fast = "$partition/fennel_dma_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
modes = ["func", "dma_off"]
reason = "chip reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_sys_link_reset_sync/*"]
modes = ["func", "dma_off"]
reason = "hresetn resets the clk_sys side of the register link only through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_register_link_reset_sync/*"]
modes = ["func", "dma_off"]
reason = "hresetn, with rst_sys_n, resets the hclk side of the register link only through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs/*"]
modes = ["func", "dma_off"]
reason = "AHB-Lite releases hresetn in step with hclk, so it is timed as an AHB input on hclk (9 ns) and the register flops take it directly, with recovery and removal checked at each of them"

[[crossing]]
scheme = "other"
from = ["rst_sys_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets released, so in shift the raw resets reach only the synchronizers and their bypass"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "board regulator's power-good, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/settings_toggle", "u_regs/event_received"]
reason = "request toggle of the settings handshake and acknowledge toggle of the event handshake, hclk to clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/settings_received", "u_regs/event_toggle", "u_regs/status_source_idle", "u_tag/tags_ready", "u_power/dma_off"]
reason = "acknowledge of the settings handshake, request of the event handshake and status levels, clk_sys to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/transfer_update_mode", "u_regs/transfer_standby"]
reason = "settings held on hclk while the request toggle crosses, loaded on clk_sys only once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs/transfer_events", "u_regs/transfer_info"]
reason = "events held on clk_sys while the request toggle crosses, taken on hclk only once the synchronized toggle changes"

[[crossing]]
scheme = "static"
from = ["u_dma/mem_arlen", "u_dma/mem_arsize", "u_dma/mem_arburst", "u_dma/mem_awlen", "u_dma/mem_awsize", "u_dma/mem_awburst"]
to = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_awlen", "mem_awsize", "mem_awburst"]
reason = "constant outputs of the partition, whose views give them no clock: every memory transaction is one line in two beats of an INCR burst"

[[crossing]]
scheme = "other"
from = ["u_regs/*"]
to = ["scan_out"]
reason = "a top chain may end on a register on hclk, whose value scan_out carries only in shift, where every flop runs on clk_sys"

# ports that the protocol fixes or that carry nothing the block needs
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every register access completes in one cycle with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
    "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
    "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
    "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "every writable field lies in bits 3 to 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Power and the static drop are taken over the workload's streaming window, which is its peak. The run
# spends its first part in reset and filling dirty lines with the partition idle, and drains at the end.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The deck's extra rules are left out at this size, as the release bars do. With them the
# partition's deck ran for over two hours and, beside the other checks, past the machine's memory.
[decks]
extra_rules = false
