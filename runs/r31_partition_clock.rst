r31: the top's clock tree follows the partition's insertion
=============================================================

Run r30 met every sign-off check at both levels but read -0.130 ns (tns -0.615 ns) in flat timing, in ``func`` at the
slow corner, on five paths from the clamp-enable registers (``u_power/clamp_on``) to the east outputs; r29 had read
-0.031 ns. r31 keeps r30's partition as laid out and lays out the top again from its clock tree on. RTL, constraints,
netlists and the outline are those of r30.

Cause
-----

The top's tree builder balances the partition's clock pin by the clock tree path of the partition's timing model.
r30's partition came out with a shorter tree (2.10 ns at the smallest input slew in its slow model, against 2.23 ns in
r29), while the top's registers were still reached at up to 3.60 ns, so the partition's registers got the clock
earlier than the top's. Flat, the port budgets count from the register nearest the mean arrival of both levels, and
the partition's 31,592 registers make that mean, so the top's paths to the outputs lost what the gap grew.

Measured on r30's routed levels (clock check, slow corner; the partition's mean read without the driving cell on its
clock port, as below):

::

   partition clock pin            1.340 ns
   partition mean insertion       1.940 ns   (31,592 register clock pins)
   partition registers, mean      3.280 ns
   top registers, mean            3.631 ns   (4,409 register clock pins)
   gap                            0.350 ns   (budget 0.3 ns)

The clock check had read this gap as 0.251 ns, because it measured the partition's insertion with the constraints'
``buf_4`` driving the partition's clock port and added it to the pin's arrival at the top, which already counts the
top's own driver: 0.099 ns too much at the slow corner (mean 2.039 against 1.940 ns) and 0.036 ns at the fast one.
458092b reads the partition's insertion in ``func`` without the driver, as its timing views are written.

Mend
----

``flow/insertion.tcl`` measures the partition's mean insertion on its routed layout, at each corner in a session of
its own, on the wires of that corner's timing view: 1.9892 ns slow and 0.9425 ns fast in the router's timer (the clock
check's open timer reads 1.940 and 0.922 ns on the same layout). After the top's tree, ``flow/partition_clock.tcl``
(the tree stage's hook at the top) puts buffers of the tree's family ahead of ``u_dma/clk_sys`` until the pin's
arrival plus the partition's slow insertion meets the top's registers' mean, sizes the last buffer for the smallest
gap, and marks them so that no later repair takes them out. The top's tree stage depends on the figure, so each new
layout of the partition moves the pin with it.

::

   partition clock: top registers at 3.7427 ns, partition pin at 1.4600 + mean insertion 1.9892 ns, gap +0.2935 ns
   partition clock: 2 buffers ahead of u_dma/clk_sys, the last sg13g2_buf_2; gap -0.0065 ns at the slow corner

The two levels' trees scale apart between the corners: the partition's insertion is 2.10 times as long at the slow
corner as at the fast one and the top's 2.38 times, so with the slow corner balanced the partition's registers get the
clock about 0.11 ns after the top's at the fast corner. A layout with only the pin delay, trial r31a, showed what that
costs: flat setup met (+0.051 ns) and flat hold missed by 0.109 ns (tns -6.47 ns) in ``func`` and ``shift`` at the fast
corner, on 99 outputs, ``core0_snp_data`` and the like, whose register is on the top's tree. Flat, their hold counts
from a partition register, which shares only the tree's root with them and gets the clock late; the top alone counts
from one of its own registers on the same branch and takes the shared clock path as credit. The top's own sign-off met
them (+0.047 ns).

So from the tree on, the top's stages give every ``clk_sys`` output its minimum delay from ``u_dma/clk_sys`` plus the
partition's fast insertion (``flow/block_ports.tcl``, sourced by ``flow/timing.tcl`` at the top). On r31a's routed top
this reads -0.11 ns on ``core0_snp_data[81]``, where flat timing read -0.109 ns. The constraints that sign-off and the
views read are unchanged. Trial r31b, laid out with it, met flat hold in ``func`` (+0.082 ns) and missed it in
``shift`` by 0.012 ns on ``irq`` and ``ahb_hrdata[29]``: outputs that count from the partition's registers in shift and
from ``hclk`` in func. The hold stage had left ``irq`` +0.126 ns on placement estimates, which overstate the top's tree
on that branch by 0.21 ns and at the partition's pin by 0.12 ns; extracted, the path read -0.017 ns, and the routed ECO
repaired in ``func`` alone. The top's routed ECO now runs in ``shift`` on the detailed route first, in a folder of its
own, and then in ``func`` on that result (``ECO_INPUT``); the partition's ECO is as before.

.. list-table::
   :header-rows: 1

   * - Top
     - r30
     - trial r31a
     - trial r31b
     - r31
   * - delay ahead of the partition's pin
     - none
     - 2 buffers
     - 2 buffers
     - 2 buffers
   * - hold buffers at the hold stage (func)
     - 210
     - 211
     - 240
     - 240
   * - routed ECO, cells added
     - 106
     - 268
     - 609
     - 612 (shift) and 137 (func)
   * - after the routed ECO, setup / hold (ns)
     - +0.0523 / +0.091
     - +0.1536 / +0.0435
     - +0.0882 / +0.0795
     - +0.0874 / +0.0806
   * - clock check, slow / fast (ns apart)
     - 0.350 / 0.028 (read as 0.251 / 0.008)
     - 0.006 / 0.117
     - 0.015 / 0.109
     - 0.015 / 0.109
   * - flat, func slow setup (ns)
     - -0.130
     - +0.051
     - +0.007
     - +0.007
   * - flat, worst hold (ns)
     - +0.035
     - -0.109
     - -0.012 (shift fast)
     - +0.081
   * - cell area (um2)
     - 8,294,515
     - 8,294,225
     - 8,308,970
     - 8,310,850

r30's clock check under the corrected reading comes from r30's pin arrivals (1.340 ns slow, 0.570 ns fast) and the
partition's insertion measured on the same partition layout in r31. In r31 the top's global route has 2,165 edges over
their adjusted capacity, all with free tracks, and reads -0.11 ns after its repair (r30 -0.18 ns); the detailed route
reads 0.00 ns; the router leaves no violation.

Flat timing
-----------

``make flat-timing`` on r31's hand-off views:

::

   mode  dma_off  corner  fast  setup_wns  1.947  setup_tns  0.000  hold_wns  0.081  hold_tns  0.000
   mode  dma_off  corner  slow  setup_wns  0.112  setup_tns  0.000  hold_wns  0.264  hold_tns  0.000
   mode  func     corner  fast  setup_wns  2.032  setup_tns  0.000  hold_wns  0.081  hold_tns  0.000
   mode  func     corner  slow  setup_wns  0.007  setup_tns  0.000  hold_wns  0.264  hold_tns  0.000
   mode  shift    corner  fast  setup_wns  6.275  setup_tns  0.000  hold_wns  0.081  hold_tns  0.000
   mode  shift    corner  slow  setup_wns  5.613  setup_tns  0.000  hold_wns  0.264  hold_tns  0.000
   flat timing: PASS, 12 figures

The worst setup path is now an input, ``core1_evt_done_addr[25]`` into ``u_event1/fill_valid[1]`` (+0.007 ns); the
clamp-enable paths that failed in r30 have +0.23 ns or more (worst to ``dma0_rdata[48]``). dma_off, where the
partition's clock stops and the mean counts the top's registers alone, went from +0.150 to +0.112 ns.

Sign-off
--------

Both whole runs come from clean clones with ``../shared`` beside them, on the build that ``make gds-dma`` and
``make gds-scu`` made: the partition's at 42dbae3 (-j 4, ``--record``, 107 min), on r30's layout, which no change of
r31 touches, and the top's after it at 806e763 (-j 12, ``--record``, 17 min). The partition's run gives r30's
figures again, and ``runs/signoff.csv`` keeps them.

::

   SIGNOFF PASS fennel_dma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fennel_scu: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  ir           3 of 3 items passed
     drop/VDD      0.23458 % (at most 0.8), 2.82 mV at hold14463 (29.25, 1243.79)
     drop/VDD_SW   0.72767 % (at most 0.8), 8.73 mV at u_dma (2174.56, 1215.47)
     drop/VSS      0.56183 % (at most 0.8), 6.74 mV at u_dma (2174.56, 1215.07)

.. list-table::
   :header-rows: 1

   * - Top
     - r30
     - r31
   * - setup / hold (ns)
     - +0.152 / +0.070
     - +0.144 / +0.081
   * - block power (mW)
     - 258.55
     - 259.14
   * - VDD / VDD_SW / VSS drop
     - 0.222% / 0.728% / 0.561%
     - 0.235% / 0.728% / 0.562%
   * - cell area (um2, sign-off)
     - 505,407
     - 521,742
   * - LVS instances
     - 85,486
     - 85,525
   * - mutants / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

The top's worst setup at sign-off is the input ``core1_evt_done_addr[25]`` into ``u_event1/fill_valid[1]``, the same
path that flat timing reads at +0.007 ns. Its worst hold is an SRAM data input in the tag column (``u_tag/g_way[7]``,
+0.081 ns at the fast corner in every mode); the outputs, which the flow now pads for hold, read +0.355 ns or more
there.

Own checks
----------

On r31's layouts: route checks (partition +0.0506 ns, top +0.0874 ns, no router violation), scan shift of all 16
chains, power-down with the switched state unknown on the RTL, TopMetal2 spacing and taps, isolation, the always-on
clock, the UPF and the clock check, each with its spoiled input failing, pass. The clock check reads the levels
0.015 ns apart at the slow corner (partition registers at 3.590 ns, top's at 3.606 ns) and 0.109 ns at the fast one
(1.622 against 1.513 ns).

Power-down with the switched state unknown passes on both levels' final netlists as well (65,153 checks; the copy with
two clamps left open fails), and idle power is 11.0% of the workload's (28.9 against 261.8 mW; 40.4% with the
partition's clock gate held open, which fails as it must).

The floorplan check stays open as before (planned 64.1% and 58.2%; placed 59.4% and 55.9%).

Weakness: flat setup in ``func`` at the slow corner is +0.007 ns on an input path, where the top's own sign-off counts
from its own registers and reads +0.144 ns; the flow's setup repair at the top counts from the constraints' reference,
not from the partition's registers, and does not see that margin.
