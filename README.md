# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Routed top level](doc/routed_fennel_scu.png)

The picture shows the top level routed in run r20, with the tag column on the west and the partition as a block
filling the rest. `doc/routed_fennel_dma.png` shows the partition, and `doc/layout_*.png` both levels as placed.

**The design is not signed off.** Both levels have been taken once through synthesis, placement, clock trees,
routing, GDS and the hand-off views (run r20, RTL at 1ccfe46), and the top's sign-off has run in full on that
layout. Timing closure, the partition's full sign-off, the chain balance and RTL freeze are still to come. Every
open item stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and a page for each run
that decided something). Bench figures come from `signoff run signoff/fennel_scu.toml --only lock,design,bench`
on the RTL at 7ae3640.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_sys, slow corner, routed | 6.6667 ns, no negative slack | partition -1.17 ns (TNS -120.75), top -0.73 ns (TNS -4.95): missed | r20, r21c |
| clk_sys, slow corner, placed | WNS no worse than -0.33 ns | partition +0.07 ns after repair, top -1.06 ns: top missed (+0.57 ns with one constraint changed, r21b) | r20, r21c |
| Hold, fast corner, routed | no negative slack | flow +0.11 / +0.07 ns; sign-off -0.052 ns at one tag macro input: missed | r20 |
| Flat timing of both levels | no negative slack | func slow -1.173 ns, dma_off slow -1.256 ns, shift hold -0.227 ns: missed | r20 |
| Cells, synthesized | about 105,000 in all | partition 144,466 (30,042 flops), top 20,745 (5,241 flops) | r20 |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 490 (ORDER_ENTRIES 112, goal 500): missed | bench |
| Snoop latency | at most 6 cycles | 5 | bench |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | sign-off coverage at 6b05da9 |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83%): missed; 18 of 20 | sign-off mutants at 7ae3640 |
| Scan chains | 16, within 5% | 1,747 to 2,311 flops, 32.3% apart: missed | r20, floorplan check |
| Utilization per region | 62% | partition 58.0%, top 58.9% placed; 62.0% and 61.9% planned | r20 |
| Die | 3:2 | 3713.76 x 2475.90 um (9.195 mm2) | r20 |
| Router violations, antennas | none | 0 and 0 at both levels; sign-off finds one antenna ratio of 205 at the top | r20 |
| Static IR drop, top | 0.8% | passes | r20, top sign-off |
| Idle cell power | at most 15% of the workload's | 11.0% (28.7 of 261.6 mW) | r20, idle power check |
| Clock arrival between levels | within 0.3 ns | 0.103 ns slow, 0.035 ns fast | r20, clock check |
| TopMetal2 spacing, supply taps | 5 um; 6 VDD, 4 VDD_SW | pass; 6 VDD, 4 VDD_SW, 10 VSS | r20, layout check |
| DRC, LVS | clean | not judged: the DRC run lost a part to the machine's memory, LVS needs the partition signed off | r20 |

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

## Closed and open

Closed as of the clean build r21c (fd9a391): the specification, interface, budgets and review documents; both protocol models; the full RTL
of every unit at full size; the testbench with twelve runs, all passing; coverage; the constraints of every mode
at both levels; both levels synthesized, placed, routed to GDS with no router violation and with their hand-off
views; flat timing; the UPF and the own checks, each seen to fail on its spoiled input.

Open, as `signoff/pending` lists with figures:

* timing: routed setup at both levels, the top's placed WNS, one hold miss at a tag macro input, the flat shift
  hold at the top's first chain flop, slew and load misses, one antenna ratio;
* the chain balance, because the flop ratio of the two levels lies in no window of 16 chains;
* the sustained rate (490 against 500) and the mutant score (25 of 30);
* the partition's full sign-off, which must run alone on this machine for its memory, and with it the top's LVS
  and levels checks and both DRC verdicts;
* the sign-off rtl check, which pairs the bits of unpacked arrays of offset vectors (``logic [31:5] x [N]``) by
  different indices in the RTL and the netlist. It stands in `signoff/pending` as a tool item, and the proofs of
  `make equiv-dma` and `make equiv-scu` (synthesized netlist against the RTL, in CI) and sign-off's own equiv
  check (final netlist against the synthesized one) stand in for it;
* RTL freeze, which waits for the timing fixes that the RTL still needs.
