r30: wider TopMetal1 pins on the partition for the top's VDD_SW drop
=====================================================================

Run r29 missed one sign-off check, the top's static drop on VDD_SW: 10.70 mV (0.892%) against the level's 0.8%.
r30 lays both levels out again with the partition's TopMetal1 straps, which are its supply pins, widened from 2.2 to
4.4 um. RTL, constraints and the outline are those of r29.

Cause
-----

We wrote the top's VDD_SW network as sign-off's solver builds it (``write_pg_spice`` on the top's final DEF with the
partition's abstract, the kit's sheet resistances, the taps as sources and the partition at its own run's
206.35 mW) and solved it again outside the tool, which gave the same 10.70 mV. The netlist shows how the partition
is loaded: one current sink of 172 mA, tied by 1 mOhm resistors to each of the 59 VDD_SW pins at the partition's
centre row (y = 1,215.475 um). The four taps stand on the TopMetal2 straps at y = 589 and 1,789 um, so the whole
current runs 600 um north and south through the pins, and the TopMetal2 straps only spread it along x.

::

   drop along the VDD_SW TopMetal2 straps over the partition, mean of each strap (run r29)
   y =   589 um   2.18 mV   tap strap
   y =   879 um   6.37 mV
   y = 1,179 um  10.33 mV   next to the centre row
   y = 1,479 um   6.84 mV
   y = 1,789 um   2.34 mV   tap strap

A 2.2 um pin is 5.7 ohm over 600 um, and the 59 pins in each direction take 8.4 mV of the 10.7. Earlier trials had
widened the pins in the project's own estimate (``ir_estimate.tcl``) and seen little change. That estimate runs the
router's solver, which spreads a block's current over every node of its pins (28,320 sinks of 6 uA here), so the
pins carry far less: it reads 0.40% for r29's top grid and 0.26% for r30's. The estimate therefore cannot judge the
top's VDD_SW against sign-off, and the explanation in r29's record (the TopMetal2 straps) was wrong.

Fix
---

``grid_dma.tcl`` widens each TopMetal1 strap and its pin shape to 4.4 um once pdngen has built the grid (the budgets,
section Static IR drop, derive the width). A first build, trial r30a, set the width in ``add_pdn_stripe`` and capped
the stacks at five columns. pdngen then also gave every stack four TopVia1 cuts and a 3.1 um Metal5 pad in place of
two cuts and 1.5 um, the partition placed and routed differently, and its routed ECO stopped at -0.039 ns on the
ordering table's selection (``u_order/sel_entry``), rows of the repair marked as not worth their area. Widening
after pdngen keeps the stacks and the Metal5 pads of r29. The placement still differs from r29's, since the
parasitic estimates see the wider TopMetal1 above Metal5.

.. list-table::
   :header-rows: 1

   * - Partition
     - r29
     - trial r30a
     - r30
   * - placed setup (ns)
     - +0.11
     - +0.12
     - +0.10
   * - global route, edges over adjusted capacity
     - 915
     - 765
     - 766
   * - routed setup (ns)
     - +0.10
     - +0.08
     - +0.12
   * - after the routed ECO (ns)
     - +0.0311 (5 rounds)
     - -0.0387 (kept round 4 of 5)
     - +0.0506 (kept round 3)
   * - hold after the ECO (ns)
     - +0.088
     - +0.093
     - +0.090

The partition's final DEF is the same when built with 4 and with 8 threads. The top, laid out on the new views,
ends its routed ECO at +0.0523 ns (r29 +0.0298) and hold +0.091 ns, with no router violation.

Sign-off
--------

Both whole runs come from clean clones with ``../shared`` beside them, on the build that ``make gds-dma`` and
``make gds-scu`` made at four threads, the partition's at 11e19df (-j 4, ``--record``, 132 min) and the top's after
it at 1724f02 (-j 12, ``--record``, 20 min). A first top run at 11e19df was stopped once its ir check had
passed VDD_SW, since the row that listed the miss then failed as stale; 1724f02 removes the row.

::

   SIGNOFF PASS fennel_dma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fennel_scu: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  ir           3 of 3 items passed
     drop/VDD      0.22175 % (at most 0.8), 2.66 mV at input5337 (29.25, 1243.45)
     drop/VDD_SW   0.72767 % (at most 0.8), 8.73 mV at u_dma (2174.56, 1215.47)
     drop/VSS      0.56142 % (at most 0.8), 6.74 mV at u_dma (2174.56, 1215.07)

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - partition setup / hold (ns)
     - +0.0029 / +0.0881
     - +0.0495 / +0.0202
   * - top setup / hold (ns)
     - +0.088 / +0.050
     - +0.152 / +0.070
   * - partition power (mW)
     - 206.35
     - 205.34
   * - partition VDD_SW / VSS drop
     - 0.081% / 0.081%
     - 0.086% / 0.074%
   * - top VDD / VDD_SW / VSS drop
     - 0.220% / 0.892% / 0.699%
     - 0.222% / 0.728% / 0.561%
   * - LVS instances, partition / top
     - 472,001 / 85,126
     - 477,793 / 85,486
   * - mutants, partition / top
     - 26 / 28 of 30
     - 26 / 28 of 30

The top's VDD_SW reads 0.728% where the resistor estimate gave about 0.56%. Solving the top's written network again
shows why: each pin's TopMetal2 vias now have two columns, and the solver puts the pin's nodes on the first column
(x = 723.58 um for the pin centred at 724.56 um). The partition's load node sits on the pin's centre line, and the
pin's chain of resistors is then closed through that node, so that no resistor joins the centre row's neighbour at
y = 1,296.88 um to the strap at y = 1,379.24 um. The north half of the partition's current has no path, and the
north taps carry 26 mA against the south taps' 60 mA.

::

   drop along the VDD_SW TopMetal2 straps over the partition, mean of each strap (run r30,
   with the partition at 206.35 mW as in the r29 table above)
   y =   589 um   2.61 mV   tap strap
   y = 1,179 um   8.51 mV
   y = 1,279 um   8.77 mV   next to the centre row
   y = 1,379 um   1.23 mV   beyond the missing resistor
   y = 1,789 um   1.14 mV   tap strap

A copy of r30's top DEF whose pin vias have one centred column (11 cuts, as in r29) reads 0.54% in the same
analysis. The design keeps the two columns, which halve the via resistance, and the figure of record stays 0.728%,
within the limit; the integration notes say how far it rests on the analysis. The project's own estimate could not
have shown it (section Cause).

Own checks
----------

On r30's final layouts: route checks (partition +0.0506 ns, top +0.0523 ns), scan shift of all 16 chains (2,237 to
2,256 flops), power-down with the switched state unknown (65,153 checks), TopMetal2 spacing and taps, isolation,
the always-on clock and the UPF, each with its spoiled input failing, pass. The clock arrival between the levels
passes with the partition's registers 0.251 ns before the top's at the slow corner (0.132 ns in r29) and 0.008 ns
at the fast one. Idle power is 11.1% of the workload's (28.9 against 261.3 mW).

Two stay open. The floorplan check misses the planned utilization as before (64.1% and 58.2%; placed 59.4% and
55.9%). Flat timing misses by more: -0.130 ns in ``func`` at the slow corner (tns -0.615 ns, five paths), against
-0.031 ns in r29, on the clamp-enable paths from ``u_power/clamp_on`` to the east outputs (worst ``dma0_rdata[55]``).
Flat, the output budgets count from the mean clock arrival of the port registers, the partition's among them, and
the top's registers now come 0.251 ns after the partition's. The top's own sign-off meets the same paths at
+0.323 ns. The partition's own tree is shorter in r30: its slow timing model gives a clock tree path of 2.10 ns at
the smallest input slew, against 2.23 ns in r29. The top's tree, built by the same script on the new views, still
reaches its registers at up to 3.60 ns (3.61 ns in r29), so the two levels' registers drew 0.12 ns further apart.

The top's ``--release`` run on the same layouts (clean clone at 7abf57a, -j 6, into a folder of its own) gives
``SIGNOFF PASS fennel_scu: 31 passed``, its record check comparing 21 figures with ``runs/signoff.csv``.

Not run: ``make signoff`` from an empty build folder (the runs reused the synthesized netlists, which synthesis
rebuilds unchanged), the partition's ``--release`` run, and the kit's extra and density DRC rules.
