# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Routed top level](doc/routed_fennel_scu.png)

The picture shows the top level routed in run r27 (top r27b), with the tag column on the west and the partition as a block
filling the rest. `doc/routed_fennel_dma.png` shows the partition, and `doc/layout_*.png` both levels as placed.

**Both levels give SIGNOFF PASS; release 1.0 has not been made.** Run r27 lays out the RTL at 3c460cc, which sustains 500 lines per kilocycle and
collects forwarded lines in the partition, so that the 16 scan chains hold 2,236 to 2,240 flops each (0.2% apart).
Both levels reach GDS in the outline frozen at r22, with no router violation, and the flow meets setup and hold at
sign-off's extraction after the routed ECO (partition +0.011 ns, top +0.050 ns). Both levels are signed off on r27: the partition's whole sign-off run gives SIGNOFF PASS (29 checks; setup +0.0157 ns and hold +0.0938 ns over func and shift at every corner), and the top's, made after it, SIGNOFF PASS (30 checks, levels among them; setup +0.195 ns and hold +0.079 ns over func, dma_off and shift at every corner). Two of the project's own checks still miss: the floorplan
check fails only the planned utilization of the frozen outline (63.7% and 58.2% against 62%), and flat timing misses
by 0.070 ns on the clamp-enable paths to the east outputs. Neither run was a `--release` run, and `make signoff`
has not yet been run from a clean checkout. What is still open stands in `signoff/pending` with its
figure, and in the list at the end of this page.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and a page for each run
that decided something). r27 is the layout of both levels (the top as rebuilt in r27b); its record is
runs/r27_line_collection.rst. Bench figures come from `signoff run signoff/fennel_scu.toml --only lock,design,bench`,
and sign-off figures from the sign-off runs that the rows name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at sign-off, partition, func and shift, every corner | no negative slack | setup +0.0157 ns (func slow), hold +0.0938 ns (fast); all 30 items met | r27, partition's whole sign-off run |
| Setup and hold at sign-off, top, every mode and corner | no negative slack | setup +0.195 ns (dma_off slow), hold +0.079 ns (shift fast); all 66 items met | r27, top's whole sign-off run |
| Slew, load, fanout, port buffers | within the limits, a buffer at every port | all met at both levels (19 and 28 items) | r27, sign-off electrical |
| clk_sys after the routed ECO, flow's own extraction at sign-off's corners | no negative slack | partition +0.0107 ns, top +0.0502 ns; hold +0.0937 and +0.0799 ns | r27 (top r27b) |
| clk_sys, slow corner, placed | WNS no worse than -0.33 ns | partition +0.08 ns, top +0.57 ns | r27 |
| Flat timing of both levels | no negative slack | dma_off and shift met, every hold met (+0.060 ns worst); func slow -0.070 ns (tns -0.699 ns) on five clamp-enable paths to east outputs: missed | r27b, flat timing |
| Cells, synthesized | about 105,000 in all | partition 147,626 (31,350 flops), top 19,036 (4,473 flops) | r27 |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 500 (ORDER_ENTRIES 112) | bench at 3c460cc |
| Snoop latency | at most 6 cycles | 5 | bench at 3c460cc |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.4% of branches | top sign-off coverage at 3c460cc |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 (90%), control 18 of 20 (90%); partition 26 of 30 (86.7%), control 18 of 20 (90%) | sign-off mutants at 3c460cc (top), r27 whole run (partition) |
| Scan chains | 16, within 5% | 14 in the partition of 2,239 to 2,240 flops, 2 at the top of 2,236 to 2,237: 0.2% apart; every chain shifts through the final netlists | r27, floorplan and scan checks |
| Utilization per region | 62% | planned 63.7% (partition) and 58.2% (top) in the frozen outline: missed; placed 59% and 55.9%, routed 62% and 58% | r27, floorplan check |
| Die | 3:2, at most 9,200,000 um2 (partition block at most 7,200,000 um2) | 3713.76 x 2475.90 um (9.195 mm2); block 2978.88 x 2415.42 um (7.195 mm2) | r22 to r27 |
| Router violations, antennas | none | 0 at both levels | r27 |
| Standby with the switched state unknown | no unknown always-on state or output while clamped, traffic correct after | pass on the RTL and on both levels' final netlists: 965 clamped cycles with no unknown always-on state or output, 65,173 checks each, 67 core events within 10 cycles of a clamp edge | r27b, power-down checks |
| Isolation, always-on clock, power intent | a clamp on every partition output, no switched cell in the always-on clock | pass: 965 outputs and clamps, 855 clock tree cells to the top registers, none in the partition | r27, own checks |
| Static IR drop | 0.8% per level, at the power of the workload's streaming window (`workload_start_ns` to `workload_end_ns`) | partition VDD_SW 0.037%, VSS 0.039%; top VDD 0.169%, VDD_SW 0.324%, VSS 0.274%, at the whole run's average power, to be replaced by runs over the window | r27, sign-off ir over the whole workload run |
| Idle cell power | at most 15% of the workload's | 10.9% (28.3 mW against 259.6 mW) | r27, idle power check |
| Clock arrival between levels | within 0.3 ns | 0.231 ns slow, 0.051 ns fast, on sign-off's extraction | r27, clock check |
| TopMetal2 spacing, supply taps | 5 um; 6 VDD, 4 VDD_SW | pass; 6 VDD, 4 VDD_SW, 10 VSS | r27, layout check |
| DRC | clean | clean at both levels with the kit's main rules (590 rules); the extra and density rules not run | r27, sign-off drc |
| LVS | clean | clean at both levels: partition 469,151 instances, top 84,844 with the partition signed off inside | r27, sign-off lvs |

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
| `make checks` | scan shift through every chain, power-down with the switched side unknown on the RTL and the final netlists, TopMetal2 spacing and taps, clock arrival between the levels, idle power, isolation, the always-on clock and the UPF |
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

The RTL was frozen at b5f96b9 for runs r20 to r25 (runs/r22_rtl_freeze.rst). Two misses of that RTL had their
cause in it, so it changed once more, at 3c460cc: the sustained rate (490 against 500 lines per kilocycle;
runs/r23_throughput.rst and runs/r26_throughput_fix.rst) and the chain balance (a flop ratio between the levels
that no window of 16 chains holds; Fennel-SCU design review, section Scan chain move). The same change declares the
registered arrays of line addresses from bit 0, proved equal module by module, which lets sign-off's rtl check pair
their bits. The die stays 3713.76 x 2475.90 um (9.195 mm2), with the partition block 2978.88 x 2415.42 um at
x = 684.48 um, as the die-area goals keep it; the floorplan's notes say how the regions are filled (flow/README.rst,
Outline and regions).

## Closed and open

Closed as of run r27: the specification, interface, budgets and review documents; both protocol models; the full
RTL of every unit at full size; the testbench with its runs, all passing; coverage; the mutant scores; the sustained
rate of 500 lines per kilocycle at ORDER_ENTRIES 112; 16 scan chains within 0.2% of each other; the constraints of
every mode at both levels, with dma_off closing the clamps and stopping the partition's clock as the power
controller does; both levels synthesized, placed, routed and repaired on sign-off's own extraction and corners to
GDS, with their hand-off views; the UPF; standby with the switched state unknown on the RTL and on the final
netlists; the isolation, always-on clock and power intent checks; the other own checks, each seen to fail on its
spoiled input. Sign-off: SIGNOFF PASS at both levels on r27 (partition, then the top with its levels check), both recorded with --record.

Open, as `signoff/pending` lists with figures:

* the planned utilization per region (floorplan check). The die-area goals keep the outline of r22, and the
  netlists with the line collection in the partition plan at 63.7% and 58.2% in it with the plan's 20% allowance
  for the clock tree and repair; sized at 62% each with that allowance they would need 9.28 mm2. The growth
  measured in r27 (15.6% for the partition) gives an outline of 9.06 mm2 with both regions at 62%; its trial
  (r28) closed the partition, but the top's global route overflowed over the partition's east edge (469% near
  (3600, 1526) um), for a cause not yet found;
* flat timing in func at the slow corner, on the clamp-enable paths to the east outputs (-0.070 ns, r27b). The top's
  own sign-off meets them;
* release 1.0: `make signoff` from a clean checkout and `signoff run --release` at both levels, then the hand-off
  folder from the final layouts; the hand-off views and flat timing have been built on r27b, the manifest of
  hand-off results not yet;
* the kit's extra DRC rules and its density rules, which no run has applied (neither level has metal fill). The
  extra rules are left out as the command's release bars do for a design of this size, because with them the
  partition's deck had not ended after two hours.
