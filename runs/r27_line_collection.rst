r27: the line collection in the partition, laid out in the frozen outline
=======================================================================

r27 is the first layout of the RTL at 3c460cc: ``MERGE_LINES`` 22 with the close rule in ``scu_snoop`` (500 lines
per kilocycle, runs/r26_throughput_fix.rst), the snoop engines' line collection moved into ``dma_merge`` (Fennel-SCU
design review, section Scan chain move), and the registered arrays of line addresses declared from bit 0. Both
levels were built from an empty folder at 8 threads (``make gds-dma``, then ``make gds-scu``), flow at 618c7e6.

Outline
-------

Sized by the plan's rule (every region at 62% with 20% for the clock tree and repair), these netlists need a die of
9.28 mm2 and a partition block of 7.39 mm2, above the die-area goals of 9.2 and 7.2 mm2. The outline therefore stays
as frozen at r22 (die 3,713.76 x 2,475.90 um, partition block 2,978.88 x 2,415.42 um at x = 684.48 um), and
``flow/plan_floorplan.py`` now gives the utilization that the netlists reach in it: 63.7% for the partition and
58.2% for the top. The floorplan check holds that against 62% within one point and fails both; ``signoff/pending``
lists it. The layout shows that the 20% allowance is high for the partition:

.. list-table:: Cell area against the scan netlist (um2; macros left out)
   :header-rows: 1

   * - Level
     - Scan netlist
     - Final, after the ECO
     - Growth
     - Placed / final utilization
   * - partition
     - 3,126,270
     - 3,613,399
     - 15.6%
     - 59% / 62%
   * - top (region less the partition)
     - 423,852
     - 509,330
     - 20.2%
     - 55.9% / 58%

With the measured growth the plan's rule gives a die of 3,685.44 x 2,457.00 um (9.06 mm2) and a partition block of
2,989.44 x 2,396.52 um (7.16 mm2), both inside their goals and every region at 62%. That outline has not been laid
out.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Synthesized area (um2, with macros)
   * - partition
     - 147,626
     - 31,350
     - 3,440,231
   * - top
     - 19,036
     - 4,473
     - 952,640

Synthesis puts the partition's clock 0.09 ns short by its own estimate of the layout.

Layout
------

The flow's worst setup and hold slack (ns) at each stage, clk_sys at the slow corner; from the routed ECO on, with
sign-off's extraction and corners. The top was built twice on the same partition: r27a as first built, r27b after
the fix of its antenna diodes below (from the floorplan on, at 8 threads, flow at dacd8de).

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top, r27a
     - Top, r27b
   * - placed, after repair
     - +0.08
     - +0.57
     - +0.57
   * - global route, before / after repair
     - -0.32 / -0.04
     - -0.73 / -0.25
     - -0.88 / -0.30
   * - gcell edges over the router's adjusted capacity at global route
     - 1,670
     - 3,646
     - 1,829
   * - detailed route (router's extraction)
     - +0.08, hold +0.05
     - -0.31, hold +0.07
     - -0.25, hold +0.06
   * - ECO start (sign-off's extraction)
     - -0.54, tns -20.98, hold +0.02
     - -0.40, tns -8.29, hold +0.04
     - -0.32, tns -5.98, hold +0.05
   * - ECO rounds, cells added
     - 1,252, 110, 128, 19, 6
     - 30, 4, 4, 0, 0
     - 45, 5
   * - ECO kept
     - round 5: +0.0107, tns 0, hold +0.0937
     - round 3: +0.0360, tns 0, hold +0.0921
     - round 2: +0.0502, tns 0, hold +0.0799

Router violations and the router's own antenna count are 0 at both levels after the ECO. The partition's final DEF
has 469,151 components and the top's 84,844 (fill and tap cells included). Scan: the partition stitches 31,350 flops
on 14 chains of 2,239 to 2,240, the top 4,473 on 2 chains of 2,236 to 2,237, so the 16 chains are 0.2% apart.

Antenna diodes at the partition's pins (r27a to r27b)
------------------------------------------------------

Sign-off's antenna check of the top r27a failed on seven partition inputs::

    FAIL  antenna      0 of 1 items passed, 107 s
        fail nets: 7 nets break an antenna rule: _0197_ on Metal3 at u_dma/fwd_beat_data[1] (ratio 247.41,
        at most 200.00), _0200_ on Metal3 at u_dma/fwd_beat_data[4] (ratio 201.02, at most 200.00), _0201_ on
        Metal3 at u_dma/fwd_beat_data[5] (ratio 266.25, at most 200.00) and 4 more

The other four are ``fwd_beat_data[6]``, ``fwd_beat_data[15]``, ``evchk0_addr[25]`` and ``evchk0_addr[26]``. The
partition's abstract gives ``fwd_beat_data[1]`` 58.4 um2 of its own Metal3 between the pin and its first gate. The
top's global route stage puts a diode beside each partition input whose net spans over 50 um, but it told the
pin's edge by the centre of the pin's shape. That shape lies just inside the outline (0.72 um deep), so every west
and east pin counted as a north pin, and its diode stood at the partition's north edge: the diode of
``fwd_beat_data[1]`` stood at (669.6, 2419.2) um, 162 um north of its pin. The router's own antenna check in the flow
found none of the seven (it found 0); the open router's checker, run on r27a's final DEF, found the same seven as
sign-off. The nearest edge now decides (``flow/global_route.tcl``). In r27b 364 of the 445 diodes stand by west pins, 63 by
east pins and 18 by north pins; in r27a the 427 west and east ones had all been set at the partition's north-west
and north-east corners and spread from there by legalization, with their wires running up the tag column's east
side and the east strip: r27a's tightest place at global
route was 170% near (3643.2, 1972.8) um in the strip, and r27b has none there (tightest 142%, at the die's west
edge, and 1,829 congested edges instead of 3,646). With r27b's top, ``signoff run signoff/fennel_scu.toml --only
antenna`` passes.

Trial r28: the outline from the measured growth
-----------------------------------------------

On a branch, the plan sized both regions at 62% with the growth that r27 measured (15.6% for the partition, 20% for
the top): a die of 3,685.44 x 2,457.00 um (9.06 mm2) and a partition block of 2,989.44 x 2,396.52 um (7.16 mm2),
both inside their goals. The partition placed at 59% with -0.05 ns, read -0.13 ns after the global route's repair,
and closed in the routed ECO at +0.0020 ns setup and +0.0598 ns hold (round 4 kept). The top, built with the old
diode placement, failed its global route: up to 447% near (3600.0, 1540.8) um, 1.8% of the die above 100%, and
1,005 nets to cross y = 1915 um where the router counted 738 tracks. Built again with the diode fix (r28b, top
only, on the same partition), it failed the same way: up to 469% near (3600.0, 1526.4) um, 1.5% of the die above
100%. So the diodes are not the cause there. The hot spot lies over the partition, 7 to 35 um inside its east edge,
and its cause has not been found yet.

Sign-off, partition: whole run
------------------------------

``signoff run signoff/fennel_dma.toml -j 3 --record`` on r27's partition (a clean clone at 618c7e6 with the build
folder of r27; the layout files it reads were not changed by later commits), alone on the machine but for the
top's builds and checks: 3 h 56 min, peak memory of the command's own process 31.7 GB, with a 24 GB swap file::

    PASS  lvs          10 of 10 items passed, 5073 s
    PASS  rtl          6 of 6 items passed, 5635 s
    PASS  drc          3 of 3 items passed, 6136 s
    PASS  gatesim      14 of 14 items passed, 7157 s
    PASS  electrical   19 of 19 items passed, 7472 s
    PASS  slack        30 of 30 items passed, 7482 s
    PASS  ir           2 of 2 items passed, 8355 s
    PASS  mutants      2 of 2 items passed, 8886 s
    PASS  sdc          20 of 20 items passed, 13970 s
    figures: ... setup_slack_ns=0.015737 hold_slack_ns=0.093777 timed_endpoints=1.3066e+05 ...
    SIGNOFF PASS fennel_dma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup and hold slack (ns) of each mode and corner, over setup, output and recovery checks and over hold,
output hold and removal checks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow 1.08 V 125 C
     - +0.0157
     - +0.1997
   * - func
     - typ 1.20 V 25 C
     - +0.7589
     - +0.1631
   * - func
     - fast 1.32 V -40 C
     - +1.0010
     - +0.0938
   * - shift
     - slow
     - +26.641
     - +0.1997
   * - shift
     - typ
     - +27.147
     - +0.1632
   * - shift
     - fast
     - +27.432
     - +0.0938

Other figures of the run: the rtl check proves 31,350 of 31,350 registers and 951 of 951 outputs equal to the RTL,
now that the arrays of line addresses are declared from bit 0; mutants 26 of 30 (86.7%), control 18 of 20 (90%);
coverage through the partition 99.0% of lines, 98.4% of branches; IR drop VDD_SW 0.037%, VSS 0.039%; gatesim 14 of 14
(seven tests on the synthesized and the final netlists, from three random starts and all ones); LVS compares 469,151
instances; DRC with the kit's main rules (590 rules), the extra rules and density not run, as the command's notes
say. The flow read +0.0107 ns after the ECO, and sign-off +0.0157 ns.

Sign-off, top: whole runs
-------------------------

A whole run of r27a's top (``-j 4``, not recorded) failed antenna, as above, and passed equiv and rtl (6 of 6:
the rtl check pairs every register now) before it was stopped for r27b. A whole run of r27b's top (``-j 3``, not
recorded, beside the partition's run) passed lock, design, size, structure, antenna, grid, crossings, equiv,
routing, rtl, placement, power, parasitics, electrical (28 of 28), corners, slack (66 of 66), macros, bench (16 of
16), sdc (30 of 30), ir, coverage and gatesim (24 of 24); its LVS stopped with an error on the partition's inside,
which waits for the partition's signed-off run::

    ERROR lvs          11 of 12 items passed, 1379 s
        error inside/fennel_dma: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
        and sign that off first

It was stopped when the partition's run passed, for the recorded whole run of the top.

The recorded whole run of r27b's top came after the partition's (``signoff run signoff/fennel_scu.toml -j 12
--record``, from the same clean clone with the levels row taken out of its pending list, 26 min, peak 7.9 GB)::

    PASS  antenna      1 of 1 items passed, 66 s
    PASS  electrical   28 of 28 items passed, 242 s
    PASS  slack        66 of 66 items passed, 245 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  sdc          30 of 30 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  lvs          11 of 11 items passed, 1567 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=9.1949e+06 ... power_mw=106.38 period_ns=6.6667 setup_slack_ns=0.19467
             hold_slack_ns=0.078886 timed_endpoints=31622 ... throughput_margin=0
    SIGNOFF PASS fennel_scu: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top, worst setup and hold slack (ns) of each mode and corner
   :header-rows: 1

   * - Mode
     - Slow 1.08 V 125 C
     - Typ 1.20 V 25 C
     - Fast 1.32 V -40 C
   * - func
     - +0.2037 / +0.2306
     - +1.3990 / +0.1360
     - +2.0113 / +0.0799
   * - dma_off
     - +0.1947 / +0.2306
     - +1.5171 / +0.1360
     - +2.0741 / +0.0799
   * - shift
     - +5.5050 / +0.1966
     - +5.9860 / +0.1113
     - +6.2487 / +0.0789

Other figures of the top's run: mutants 27 of 30 (90%), control 18 of 20; coverage 98.9% of lines, 98.4% of
branches; IR drop VDD 0.169%, VDD_SW 0.324%, VSS 0.274%; LVS compares 84,844 instances with the partition's inside
accepted by its signed-off run (levels: its report says PASS); goals: throughput margin 0, snoop latency 5 cycles,
die area 9,194,900 um2 against at most 9,200,000.

Top, ``signoff run signoff/fennel_scu.toml --only slack,electrical`` on r27a::

    PASS  electrical   28 of 28 items passed, 316 s
    PASS  slack        66 of 66 items passed, 317 s
    figures: period_ns=6.6667 setup_slack_ns=0.159 hold_slack_ns=0.092118

Own checks
----------

On r27's partition and r27b's top, run as CI runs them: early checks of both placed DEFs, route checks, scan shift
of all 16 chains, power-down with the switched state unknown on the RTL and on both final netlists, TopMetal2
spacing and taps, clock arrival between the levels (0.231 ns slow, 0.051 ns fast), idle power (10.9%), isolation
(965 outputs and clamps), the always-on clock, the UPF, and each one's spoiled input pass. The floorplan check fails
only the planned utilization, as above. The spoiled power-down run on the final netlists had stopped with an error
since r24's port buffers, finding 3 of the 67 clamps it opens; it now follows the outputs back through buffers and
delay cells and fails as it must. Flat timing (``make handoff`` and ``make flat-timing`` on r27b): func slow -0.070 ns
(tns -0.699 ns) on five clamp-enable paths to east outputs, worst ``u_power/clamp_on[6]`` to ``mem_araddr[13]``;
dma_off +0.195 ns, every hold +0.060 ns or more. The flat-timing target now fails on a negative figure.
