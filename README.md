# Fennel-SCU

Fennel-SCU is the coherent DMA snoop port of a dual-core motor-control MCU, built in IHP SG13G2 for 150 MHz. Four
AXI4 64-bit slave ports take DMA traffic from the fabric, every line is ordered in a table of lines in flight and
looked up in duplicate copies of both cores' tags (twelve single-port macros), lines that a core may hold are
snooped over that core's channels, and a 128-bit AXI4 master carries the traffic to system memory. The ports,
ordering table, staging buffer (eight two-port macros) and merge path form the partition `fennel_dma` on the
switched supply VDD_SW, which the board cuts in standby while the tags on VDD keep following the cores.

![Routed top level](doc/routed_fennel_scu.png)

The picture shows the top level routed in run r25e, with the tag column on the west and the partition as a block
filling the rest. `doc/routed_fennel_dma.png` shows the partition, and `doc/layout_*.png` both levels as placed.

**The design is not signed off.** The RTL is frozen at b5f96b9 (see below). In run r25 the routed ECO and the
partition's timing views extract as sign-off does, the partition pads its east inputs for hold itself, and the ECO
keeps its best round. In r25e both levels reach GDS, and sign-off's timing and electrical checks pass at both
levels (`--only slack,electrical`, and at the top sdc and constrained too): the partition meets setup and hold in
every mode and corner, and
the top reads +0.081 ns setup and +0.043 ns hold. No whole sign-off run passes yet. The partition's whole run of
r25 was made on an earlier attempt (r25c): 26 checks passed, DRC, LVS and routing among them, and it failed on setup
and on a hold budget of the east outputs that r25e corrects. The top's last whole run (r24, SIGNOFF OPEN) is on
r23's partition. The throughput (490 against 500) and the chain balance stay open on this RTL; both are fixed on
the branch `rtl-next`, which is not laid out yet. What is still open stands in `signoff/pending` with its figure,
and in the list at the end of this page.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and a page for each run
that decided something). r25e is the last layout of both levels; r23 and r24 are the layouts of the last whole runs. Bench figures
come from `signoff run signoff/fennel_scu.toml --only lock,design,bench`, and sign-off figures from the sign-off
runs of those layouts that the rows name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold at sign-off, partition, func and shift, every corner | no negative slack | setup +0.0044 ns (func slow), hold +0.091 ns (fast); all 30 items met | r25e, sign-off slack (`--only`) |
| Setup and hold at sign-off, top, every mode and corner | no negative slack | setup +0.081 ns, hold +0.043 ns; all 66 items met | r25e, sign-off slack (`--only`) |
| Slew, load, fanout, port buffers | within the limits, a buffer at every port | all met at both levels (19 and 28 items) | r25e, sign-off electrical (`--only`) |
| clk_sys after the routed ECO, flow's own extraction at sign-off's corners | no negative slack | partition +0.0036 ns, top +0.055 ns; hold +0.091 and +0.089 ns | r25e |
| Flow against sign-off, partition | within about 0.05 ns | +0.0036 against +0.0044 ns (r25e); -0.05 against -0.049 ns on r23's final layout | r25, run record |
| clk_sys, slow corner, placed | WNS no worse than -0.33 ns | partition +0.09 ns, top +0.60 ns | r25e |
| Flat timing of both levels | no negative slack | dma_off and shift met, every hold met; func slow -0.133 ns on five clamp-enable paths to east outputs: missed | r24, flat timing |
| Cells, synthesized | about 105,000 in all | partition 144,693 (30,042 flops), top 20,745 (5,241 flops) | r23 |
| Sustained rate, workload | min(500, ORDER_ENTRIES x 1000/160) lines per kilocycle | 490 (ORDER_ENTRIES 112, goal 500): missed; the forwarded-line registers are the limit (runs/r23_throughput.rst); 500 on the branch rtl-next | bench |
| Snoop latency | at most 6 cycles | 5 | bench |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | r22, top sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 (93%), partition 26 of 30 (87%), control 18 of 20 at both | sign-off mutants at 86ba1ba (top) and a638dbc (partition) |
| Scan chains | 16, within 5% | 1,747 to 2,311 flops, 32.3% apart: missed; every chain shifts through the final netlists; 2,236 to 2,240 flops (0.2%) at synthesis on the branch rtl-next | r25e, floorplan and scan checks; rtl-next synthesis |
| Utilization per region | 62% | partition 57.5%, top 58.7% placed; 62.0% and 61.9% planned | r22 |
| Die | 3:2, at most 9,200,000 um2 | 3713.76 x 2475.90 um (9.195 mm2) | r22 to r25 |
| Router violations, antennas | none | 0 at both levels | r25e |
| Standby with the switched state unknown | no unknown always-on state or output while clamped, traffic correct after | pass on the RTL and on both levels' final netlists: 5 standby requests, 965 clamped cycles | r23, power-down check |
| Isolation, always-on clock, power intent | a clamp on every partition output, no switched cell in the always-on clock | pass: 964 outputs and clamps, 1,033 clock tree cells on VDD | r23, own checks |
| Static IR drop | 0.8% per level | top VDD 0.163%, VSS 0.118%; partition VDD_SW 0.033%, VSS 0.033% | r24 top and r23 partition, sign-off ir |
| Idle cell power | at most 15% of the workload's | 10.8% | r25e, idle power check in a clean clone of 37e8403 |
| Clock arrival between levels | within 0.3 ns | 0.001 ns slow, 0.007 ns fast, on sign-off's extraction | r25e, clock check in a clean clone of 37e8403 |
| TopMetal2 spacing, supply taps | 5 um; 6 VDD, 4 VDD_SW | pass; 6 VDD, 4 VDD_SW, 10 VSS | r25e, layout check in a clean clone of 37e8403 |
| DRC | clean | clean at both levels with the kit's main rules; the extra and density rules not run | r23 partition decks run, r24 top sign-off |
| LVS | clean | partition 10 of 10, top clean with the partition's inside | r23 partition decks run, r24 top sign-off |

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

## RTL freeze

The RTL is frozen at b5f96b9, the RTL of runs r20 and r22 (runs/r22_rtl_freeze.rst). The die is 3713.76 x 2475.90
um (9.195 mm2), the partition block 2979.84 x 2415.42 um at x = 683.52 um; the partition's region is placed at
57.5% and the top's at 58.7% (62.0% and 61.9% planned). Later RTL changes need a reason from a report, a review or
a failing test.

## Closed and open

Closed as of runs r23 to r25: the specification, interface, budgets and review documents; both protocol models;
the full RTL of every unit at full size, frozen; the testbench with its runs, all passing; coverage; the mutant
scores of both levels; the constraints of every mode at both levels, with dma_off closing the clamps and stopping the
partition's clock as the power controller does; both levels synthesized, placed, routed and repaired on sign-off's
own extraction and corners to GDS, with their hand-off views; setup, hold, slew, load and port buffers at sign-off
at both levels (r25e); the UPF; standby with the switched state unknown on the RTL and on the final netlists; the
isolation, always-on clock and power intent checks; the other own checks, each seen to fail on its spoiled input.

Open, as `signoff/pending` lists with figures:

* a whole passing sign-off run of each level on r25e. The partition's whole run of r25 (on r25c, made at `-j 3`
  with swap beside other work) is recorded in runs/r25_extraction_hold.rst; the top's levels check waits for a
  whole passing run of the partition;
* the sign-off rtl check at both levels. It pairs the bits of unpacked
  arrays of offset vectors (``logic [31:5] x [N]``) by different indices in the RTL and the netlist, and stands in
  `signoff/pending` as a tool item; signoff 1.6d does the same. The proofs of `make equiv-dma` and `make equiv-scu`
  (synthesized netlist against the RTL, in CI) and sign-off's own equiv check (final netlist against the synthesized
  one) stand in for it. The branch `rtl-next` declares those arrays from bit 0, proved equal module by module;
* the sustained rate (490 against 500). The forwarded-line registers (19 open to writes) are full, and close beats
  take core request slots that snoops need (runs/r23_throughput.rst). The branch `rtl-next` adds two registers and
  keeps close beats out of the answer slot, and its bench gives 500 at both levels (runs/r26_throughput_fix.rst on
  that branch);
* the chain balance, because the flop ratio of the two levels lies in no window of 16 chains. The branch `rtl-next`
  moves the snoop engines' line collection (768 flops) into the partition after a review of its own (Fennel-SCU
  design review, section Scan chain move), which gives chains 0.2% apart at synthesis. Its synthesized netlists size
  both outlines above the die-area goals with the present sizing rule, which needs a decision before it is laid out;
* flat timing in func at the slow corner, on the clamp-enable paths to the east outputs (-0.133 ns, r24; not run on
  r25e);
* the kit's extra DRC rules and its density rules, which no run has applied (neither level has metal fill). The
  extra rules are left out as the command's release bars do for a design of this size, because with them the
  partition's deck had not ended after two hours.
