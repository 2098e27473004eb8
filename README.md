# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Placed top level](doc/layout_fennel_scu.png)

The picture shows the top level after placement (run r07 in `runs/`), with the partition as a block on the east.

**The design is not signed off.** It is at trial netlist: both levels are synthesized and placed at full size,
and routing, the full sign-off and timing closure are still to come. What is open stands in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`; bench figures come from
`signoff run signoff/fennel_scu.toml --only lock,design,bench`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_sys at slow corner, placed WNS | 6.6667 ns, WNS no worse than -0.33 ns at placement | partition -2.51 ns, top -2.00 ns | r08 (RTL at d0a974d) |
| Cells, synthesized | about 105,000 in all | partition 170,556 (27,144 flops), top about 16,700 (4,761 flops) | r08, first synthesis |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 304 (ORDER_ENTRIES 112, goal 500): missed | bench at 8bcba69's parent |
| Snoop latency | at most 6 cycles | 6 | bench |
| Scan chains | 16, within 5% | 28.5% apart, flop ratio 5.57 in no window: missed | floorplan check |
| Utilization per region | 62% | top placed at 64.5% | r08 |
| Static IR drop per level | 0.8% | estimates only, at placement | r07, r08 |
| Routing, DRC, LVS, hold, sign-off in all modes | pass | not run yet | none |


## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: levels, pipeline, tags, events, snoop channel, clocks, memories, boundary |
| `doc/interface.rst` | everything seen at the ports and registers, with outcomes where requests meet |
| `doc/budgets.rst` | the plan's sizes and margins derived: die, pins, timing budgets, table size, chain windows, IR |
| `doc/protocol_models.rst` | the Murphi models of the protocol and the rules they forced |
| `doc/design_review.rst` | the plan review's findings, fixes and covering tests |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `flow/README.rst` | the layout stages |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on the RTL through sign-off, synthesis and equivalence of both levels, both layouts
through placement, sign-off's early checks on the placed DEFs and the floorplan check. `make model` runs the
protocol models (outside CI), and `make signoff` rebuilds every level and runs the full sign-off.

The project needs the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts
with the IHP SG13G2 kit under `$PDK_ROOT`, rumur for the models, and the synthesis, layout, simulation and
equivalence tools named in `tools/`. Build results go to `build/`, which may be a link to a cache folder.
