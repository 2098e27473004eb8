# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Routed top level](doc/routed_fennel_scu.png)

The picture shows the top level routed in run r22, with the tag column on the west and the partition as a block
filling the rest. `doc/routed_fennel_dma.png` shows the partition, and `doc/layout_*.png` both levels as placed.

**The design is not signed off.** The RTL is frozen at b5f96b9 (see below). In run r22 both levels were built from
it to GDS and the hand-off views, and both route with no router violation and no negative slack in the flow. Every
sign-off check has run on that layout at both levels, the partition's in two parts because its whole run does not
fit this machine's memory. DRC (the kit's main rules) and LVS are clean at both levels, and the top meets setup and
hold in every mode and corner. What is still open stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and a page for each run
that decided something). Bench figures come from `signoff run signoff/fennel_scu.toml --only lock,design,bench`
on the bench of d4712c3, and sign-off figures from the sign-off runs of the r22 layout (flow and bench at c8d9a2f).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_sys, slow corner, routed, flow | 6.6667 ns, no negative slack | partition +0.02 ns, top +0.24 ns | r22 |
| Setup and hold at sign-off, top, every mode and corner | no negative slack | setup +0.032 ns (func slow), hold +0.040 ns (func fast) | r22, top sign-off |
| Setup and hold at sign-off, partition | no negative slack | setup -0.650 ns (306 of 61,767 endpoints), output setup -0.232 ns; hold met: missed | r22, partition sign-off |
| clk_sys, slow corner, placed | WNS no worse than -0.33 ns | partition +0.17 ns, top +0.74 ns | r22 |
| Hold, routed, flow | no negative slack | partition +0.08 ns, top +0.08 ns | r22 |
| Flat timing of both levels | no negative slack | func slow +0.024 ns, fast hold +0.050 ns; dma_off slow -0.460 ns on paths inside the partition, which that mode holds in reset: missed | r22, flat timing |
| Cells, synthesized | about 105,000 in all | partition 144,466 (30,042 flops), top 20,745 (5,241 flops) | r20, r22 |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 490 (ORDER_ENTRIES 112, goal 500): missed | bench |
| Snoop latency | at most 6 cycles | 5 | bench |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | r22, top sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 25 of 30 (83%), partition 20 of 30 (67%): missed; control 18 of 20 at both | sign-off mutants, bench of d4712c3 |
| Scan chains | 16, within 5% | 1,747 to 2,311 flops, 32.3% apart: missed | r22, floorplan check |
| Utilization per region | 62% | partition 57.5%, top 58.7% placed; 62.0% and 61.9% planned | r22 |
| Die | 3:2 | 3713.76 x 2475.90 um (9.195 mm2) | r22 |
| Router violations, antennas | none | 0 at both levels; sign-off's antenna check passes at both | r22 |
| Port buffers | a buffer or pad at every port | the top's 595 outputs that the clamps drive have none: missed | r22, top sign-off |
| Static IR drop, top | 0.8% | 0.16% (1.9 mV) | r22, top sign-off |
| Idle cell power | at most 15% of the workload's | 10.8% (28.4 of 262.8 mW) | r22, idle power check |
| Clock arrival between levels | within 0.3 ns | 0.097 ns slow, 0.041 ns fast | r22, clock check |
| TopMetal2 spacing, supply taps | 5 um; 6 VDD, 4 VDD_SW | pass; 6 VDD, 4 VDD_SW, 10 VSS | r22, layout check |
| DRC | clean | clean at both levels with the kit's main rules; the extra and density rules not run | r22, decks runs |
| LVS | clean | clean at both levels (partition 10 of 10, top 12 of 12 with the partition's inside) | r22, decks runs |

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
four-state reset run, synthesis and equivalence of both levels, both layouts through detailed routing and GDS,
sign-off's early checks on the placed DEFs, the floorplan check, the route check of each level (router
violations and routed slack), and the project's own checks, each once on its real input and once on a spoiled
one that must fail. A step that fails is open only where `signoff/pending` lists it by name.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds every level from a clean build folder to GDS and the hand-off views, runs the full sign-off of the partition and then of the top, then flat timing and every own check |
| `make flat-timing` | times both routed levels together from the hand-off netlists and parasitics, in func, dma_off and shift at the slow and fast corners, a session each |
| `make handoff` | writes GDS, LEF, Liberty for each corner (a session each), netlists, SPEF and SDC by mode to `build/handoff` |
| `make checks` | scan shift through every chain, power-down with the switched side unknown, TopMetal2 spacing and taps, clock arrival between the levels, idle power |
| `make pictures` | the layout pictures in `doc/` |
| `make model` | the protocol models (outside CI) |

The own checks cover targets that sign-off does not measure. They are not sign-off: only `SIGNOFF PASS` of the
installed `signoff` command is.

The project needs the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts
with the IHP SG13G2 kit under `$PDK_ROOT`, KLayout with its Python module, rumur for the models, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. Build
results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at b5f96b9, the RTL of runs r20 and r22 (runs/r22_rtl_freeze.rst). The die is 3713.76 x 2475.90
um (9.195 mm2), the partition block 2979.84 x 2415.42 um at x = 683.52 um; the partition's region is placed at
57.5% and the top's at 58.7% (62.0% and 61.9% planned). Later RTL changes need a reason from a report, a review or
a failing test.

## Closed and open

Closed as of run r22 (c8d9a2f): the specification, interface, budgets and review documents; both protocol models;
the full RTL of every unit at full size, now frozen; the testbench with twelve runs, all passing, also from the
random and all-ones starts of the gate-level runs; coverage; the constraints of every mode at both levels; both
levels synthesized, placed, routed to GDS with no router violation and no negative slack in the flow, with their
hand-off views; DRC (the kit's main rules) and LVS at both levels; the top's setup and hold at sign-off in every
mode and corner; the partition's constraint, clock and IR checks; flat timing; the UPF and the own checks, each
seen to fail on its spoiled input.

Open, as `signoff/pending` lists with figures:

* the partition's setup at sign-off (-0.650 ns), which reads worse than the flow's own extraction of the same
  routes, because sign-off's slow corner takes the extraction rules' capacitance times 1.12;
* the top's slew and load misses at four pins and the tag macros' data inputs, and the 595 top outputs that the
  clamps drive without a port buffer (buffers there overflowed the east strip's global route);
* flat timing in dma_off, on paths inside the partition, which that mode holds in reset;
* the chain balance, because the flop ratio of the two levels lies in no window of 16 chains;
* the sustained rate (490 against 500), the top's mutant score (25 of 30) and the partition's (20 of 30), whose
  bench configuration runs only 4 of the bench's 12 tests;
* the top's levels check, which needs a whole passing run of the partition;
* the kit's extra DRC rules and its density rules, which no run has applied (neither level has metal fill). The
  extra rules are left out as the command's release bars do for a design of this size, because with them the
  partition's deck had not ended after two hours;
* a whole sign-off run of the partition in one piece. At 8 cores the command's own process grows to 31 GB while
  the decks run beside it, and this machine's 47 GB ran out, so the partition's checks ran in two parts (the
  decks, then the rest), and neither part can say SIGNOFF PASS;
* the sign-off rtl check, which pairs the bits of unpacked arrays of offset vectors (``logic [31:5] x [N]``) by
  different indices in the RTL and the netlist. It stands in `signoff/pending` as a tool item, and the proofs of
  `make equiv-dma` and `make equiv-scu` (synthesized netlist against the RTL, in CI) and sign-off's own equiv
  check (final netlist against the synthesized one) stand in for it.
