# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Routed top level](doc/routed_fennel_scu.png)

The picture shows the top level routed in run r32, with the tag column on the west and the partition as a block
filling the rest. `doc/routed_fennel_dma.png` shows the partition, and `doc/layout_*.png` both levels as placed.

**Both levels give SIGNOFF PASS on run r32, flat timing of both levels passes, and the kit's main deck and extra
rules find no marker round any macro edge; one of the project's own checks, the planned utilization, still misses,
so the block is not signed off, and release 1.0 has not been made.** Run r32 lays out both levels again with the
backs of each macro pair 2 um apart: abutted, the kit's staging SRAMs left NWell notches under the kit's spacing
(NW.b) along the partition's pair seams, which sign-off's DRC, with the SRAMs as black boxes and without the kit's
extra rules, did not show (runs/r32_pair_gap.rst). The top places at a density of 0.70 and blocks Metal1 over the tag
macros' halos. Both levels reach GDS in the outline frozen at r22, with no router violation. The partition's whole
sign-off run passes all 29 checks (setup +0.0178 ns, hold +0.0882 ns), and the top's, made after it, all 30, levels,
LVS with the partition inside and DRC among them (setup +0.251 ns, hold +0.091 ns). Flat timing passes all 12
figures, with +0.017 ns in func at the slow corner. The planned utilization of the frozen outline (64.1% and 58.2%
against 62%) stands in `signoff/pending` with its figures, and in the list at the end of this page.

**Run r33 (RTL at d23e2f5) is not signed off.** A request that follows a READ or HOLD_DATA now waits until the
second cycle after that handshake while its core answers with data, so the peak workload holds 500 lines per
kilocycle with cores answering 1 to 16 cycles after each request (bench runs `early_answers`, seeds 19 and 36,
which lose 5 and 7 lines on the RTL of r32). The top was laid out again and its whole sign-off run passes every
check of its own layout, but LVS and the levels check stay open in `signoff/pending`, since no partition run has
judged the partition's GDS as written again. The figures below are still r32's unless a row says otherwise.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and a page for each run
that decided something). r32 is the latest layout, both levels laid out again with the macro pairs apart
(runs/r32_pair_gap.rst); r31's record (runs/r31_partition_clock.rst) covers the top's tree following the partition,
r30's (runs/r30_partition_pins.rst) the partition's supply pins and r29's (runs/r29_event_hold.rst) the event hold.
Bench figures come from
`signoff run signoff/fennel_scu.toml --only lock,design,bench`, and sign-off figures from the whole sign-off runs
that the rows name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at sign-off, partition, func and shift, every corner | no negative slack | setup +0.0178 ns (func slow), hold +0.0882 ns (fast); all 30 items met | r32, partition's whole sign-off run |
| Setup and hold at sign-off, top, every mode and corner | no negative slack | setup +0.251 ns (func slow), hold +0.091 ns (fast, every mode); all 69 items met, recovery and removal from `hresetn` among them | r32, top's whole sign-off run |
| Slew, load, fanout, port buffers | within the limits, a buffer at every port | all met at both levels (19 and 28 items) | r32, sign-off electrical |
| clk_sys after the routed ECO, flow's own extraction at sign-off's corners | no negative slack | partition +0.0173 ns, top +0.0545 ns; hold +0.0882 and +0.0401 ns | r32 |
| clk_sys, slow corner, placed | WNS no worse than -0.33 ns | partition +0.10 ns, top +0.56 ns | r32 |
| Flat timing of both levels | no negative slack | all 12 figures met: func slow +0.017 ns, dma_off slow +0.099 ns, every hold +0.042 ns or more | r32, flat timing |
| Cells, synthesized | about 105,000 in all | partition 149,659 (31,576 flops), top 19,075 (4,475 flops) | r32, synthesized anew (as in r29 and r30) |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 500 (ORDER_ENTRIES 112) | bench at aa369ea |
| Sustained rate, workload with answers 1 to 16 cycles after each request | as above | 500 on seeds 19 and 36 (4,000 cycles); at most one line short on 499 of seeds 1 to 500 | bench at d23e2f5 |
| Snoop latency | at most 6 cycles | 5 | bench at aa369ea |
| Core event against DMA operations of its line | acknowledged after the operations looked up before it | at most 9 cycles after their last R beat, 4 after their last B response; a master polling the line holds no event back | bench at aa369ea, polling run |
| Coverage | 90% of lines and branches | partition 99.0% of lines, 98.6% of branches; top 98.9% of lines, 98.5% of branches | r32, whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 (86.7%), control 18 of 20; top 28 of 30 (93.3%), control 17 of 20 (85%) | r32, whole sign-off runs |
| Scan chains | 16, within 5% | 14 in the partition and 2 at the top, of 2,237 to 2,256 flops: 0.8% apart; every chain shifts through the final netlists | r32, floorplan and scan checks |
| Utilization per region | 62% | planned 64.1% (partition) and 58.2% (top) in the frozen outline: missed; placed 59.7% and 56.0% | r32, floorplan check |
| Die | 3:2, at most 9,200,000 um2 (partition block at most 7,200,000 um2) | 3713.76 x 2475.90 um (9.195 mm2); block 2978.88 x 2415.42 um (7.195 mm2) | r22 to r32 |
| Router violations, antennas | none | 0 at both levels | r32 |
| Standby with the switched state unknown | no unknown always-on state or output while clamped, traffic correct after | pass on the RTL and on both levels' final netlists (65,153 checks) | r32, power-down checks |
| Isolation, always-on clock, power intent | a clamp on every partition output, no switched cell in the always-on clock | pass | r32, own checks |
| Static IR drop | 0.8% per level, at the power of the workload's streaming window (`workload_start_ns` to `workload_end_ns`) | partition VDD_SW 0.097%, VSS 0.074% at 204.88 mW; top VDD 0.392%, VDD_SW 0.726%, VSS 0.562%, at 258.79 mW in the block | r32, whole sign-off runs |
| Idle cell power | at most 15% of the workload's | 11.0% (28.6 mW against 260.5 mW) | r32, idle power check |
| Clock arrival between levels | within 0.3 ns | 0.097 ns slow, 0.113 ns fast (the partition's registers later), on sign-off's extraction | r32, clock check |
| TopMetal2 spacing, supply taps | 5 um; 6 VDD, 4 VDD_SW | pass, closest wide lines 10 um apart; 6 VDD, 4 VDD_SW, 10 VSS | r32, layout check |
| DRC | clean | sign-off: clean at both levels with the kit's main deck (590 rules), the kit's SRAMs as black boxes; own check: the kit's main deck and extra rules find no marker on bands round every macro edge (15 windows in the partition, 34 at the top); the density rules not run | r32, sign-off drc and the rule-deck check |
| LVS | clean | clean: partition 476,508 instances; top 85,641 with the partition signed off inside | r32, sign-off lvs |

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

It runs the steps of `.ci/steps`, each logged in `build/ci`: the bench, coverage and mutants through sign-off, the
four-state reset run, synthesis and equivalence of both levels, both layouts through detailed routing, the routed
ECO and GDS,
sign-off's early checks on the placed DEFs, the floorplan check, the route check of each level (router
violations and routed slack), and the project's own checks, each once on its real input and once on a spoiled
one that must fail. A step that fails is open only where `signoff/pending` lists it by name.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds every level from a clean build folder to GDS and the hand-off views, runs the full sign-off of the partition and then of the top, then flat timing and every own check |
| `make flat-timing` | times both routed levels together from the hand-off netlists and parasitics, in func, dma_off and shift at the slow and fast corners, a session each |
| `make handoff` | writes GDS, LEF, Liberty for each corner (a session each), netlists, SPEF for each corner and SDC by mode to `build/handoff` |
| `make handoff-results` | adds the UPF, the isolation and always-on clock reports and sign-off's IR drop to `build/handoff`, with `MANIFEST.csv` naming the run and commit of each file |
| `make checks` | scan shift through every chain, power-down with the switched side unknown on the RTL and the final netlists, TopMetal2 spacing and taps, clock arrival between the levels, idle power, isolation, the always-on clock, the UPF, and the kit's main deck and extra rules on bands round every macro edge |
| `make occupancy` | the workload's and the read stream's resource occupancy, and where their lines are lost |
| `make proofs` | proofs that the mutants listed as unreachable change nothing in functional use, each also run on a spoiled copy that must fail |
| `make pictures` | the layout pictures in `doc/` |
| `make model` | the protocol models (outside CI) |

The own checks cover targets that sign-off does not measure. They are not sign-off: only `SIGNOFF PASS` of the
installed `signoff` command is.

The project needs the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts
with the IHP SG13G2 kit under `$PDK_ROOT`, KLayout with its Python module, rumur for the models, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. Build
results go to `build/`, which may be a link to a cache folder.

## RTL

The RTL was frozen at b5f96b9 for runs r20 to r25 (runs/r22_rtl_freeze.rst) and changed at 3c460cc for the
sustained rate and the chain balance (runs/r23_throughput.rst, runs/r26_throughput_fix.rst; Fennel-SCU design
review, section Scan chain move). It changed again at 6e8a193 for the event hold: a core's FILL, UPGRADE or
WRITEBACK that waited for the DMA operations of its line could be passed for ever by later lookups of that line,
and the ordering table now picks no first lookup of the line while the event heads its core's queue (Fennel-SCU
specification, section Core events). The die stays 3713.76 x 2475.90 um (9.195 mm2), with the partition block
2978.88 x 2415.42 um at x = 684.48 um, as the die-area goals keep it; the floorplan's notes say how the regions are
filled (flow/README.rst, Outline and regions).

## Closed and open

Closed as of run r32: the specification, interface, budgets and review documents; both protocol models; the full
RTL of every unit at full size, with the event hold; the testbench with its runs, all passing, the polling and
ahead runs among them; coverage; the mutant scores; the sustained rate of 500 lines per kilocycle at ORDER_ENTRIES
112; 16 scan chains within 0.8% of each other; the constraints of every mode at both levels, with `hresetn` timed
as an AHB input and dma_off closing the clamps and stopping the partition's clock as the power controller does; both
levels synthesized, placed, routed and repaired on sign-off's own extraction and corners to GDS, with their hand-off
views; the UPF; standby with the switched state unknown on the RTL and on the final netlists; the isolation,
always-on clock and power intent checks; the kit's main deck and extra rules round every macro edge; the other own
checks, each seen to fail on its spoiled input; the static drop of every rail at both levels; flat timing of both
levels in every mode and corner. Sign-off: SIGNOFF PASS of the partition and then of the top on r32, both whole runs
from clean clones at 2a6b464 and e80b7e2 on the build that `make gds-dma gds-scu` made, recorded with `--record`.

Open (the first as `signoff/pending` lists it, with figures):

* the planned utilization per region (floorplan check). The die-area goals keep the outline of r22, and the
  netlists plan at 64.1% (partition) and 58.2% (top) in it with the plan's 20% allowance for the clock tree and
  repair. An outline sized from measured growth (trial r28, 9.06 mm2 with both regions at 62%) closed the
  partition, but the top's global route overflowed over the partition's east edge, for a cause not yet found;
* release 1.0: `make signoff` from a clean checkout and `signoff run --release` at both levels. The r32 layouts
  were built from an empty build folder (and again, byte for byte, in a clean clone), but `make signoff` as one
  command has not been run. A `--release` run of the top on r30's layout gave SIGNOFF PASS with all 31 checks;
  none has been made on r32, and the partition's has not been run;
* the kit's density rules, which no run has applied (neither level has metal fill), and its extra rules away from
  the macros: the rule-deck check runs them on bands round every macro edge only, and sign-off leaves them out, as
  its release bars do for a design of this size. Sign-off's DRC takes the kit's SRAMs as black boxes.

Weaknesses that no check fails on:

* the top's VDD_SW drop of record (0.726% in r32) rests on sign-off's analysis, which loads the partition as one
  sink on its centre row and, with two via columns over each pin, leaves the north half of every pin without a
  path. On r30's top the same network with one centred column read 0.54%, and the north taps carried 26 mA against
  the south taps' 60 mA in r31 (doc/integration.rst, Static IR drop);
* the partition's setup margin at sign-off is +0.0178 ns, on `u_order/lk_req_*`, and its hold +0.0882 ns;
* flat setup in func at the slow corner is +0.017 ns, on the recovery check of `u_snoop1/request_read_select[2]`
  against the synchronized reset. The top's own sign-off reads +0.251 ns, and its setup repair does not see the
  flat margin;
* at the fast corner the partition's registers get the clock 0.113 ns after the top's, within the 0.3 ns budget,
  because the two trees scale apart between the corners and the slow corner is the one balanced. The top's
  outputs take that up in hold;
* the top's routed ECO ends with +0.0545 ns of setup and +0.0401 ns of hold on the flow's own extraction.
