r02: rails fed from one end in the partition
==============================================

The first partition grid had TopMetal1 pairs 10 um wide every 100 um. We measured the static drop of the placed
stand-in netlist (the real ports, the eight staging macros, 14,269 flops and 73,460 cells) with
``flow/ir_estimate.tcl``: typical corner, every net at an activity of 0.2, 171 mW in all, each supply fed along its
TopMetal1 pins as sign-off feeds a block.

::

   Net              : VDD_SW
   Total power      : 1.71e-01 W
   Worstcase IR drop: 7.09e-03 V
   Percentage drop  : 0.59 %

A map of the worst drop in 150 um bins showed 1.5 to 2.5 mV almost everywhere, and 5 to 7 mV in one column just
east of the east macro column (x = 1,873 to 1,894 um) and 4 mV along the core's east edge. The VDD_SW strap nearest
to that column ran over the macro, where the rows are cut, so the rail pieces between the macro's halo and the
next strap 62 um away were fed from one end only. The same held for the last 99 um at the east edge of the core.

We narrowed the straps to 2.2 um and halved their pitch to 50 um, so the two nets alternate every 25 um and the
first pair stands 5 um inside the core. A rail fed from one end over 25 um drops as much as one fed from both ends
over 50 um. The narrower straps also block fewer vertical tracks on Metal2 and Metal4, where every rail crossing
carries a via stack: 9% of them in place of 20%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD_SW worst drop
     - VSS worst drop
     - Metal2 and Metal4 tracks under straps
   * - TopMetal1 10 um every 100 um
     - 7.09 mV (0.59%)
     - 7.69 mV (0.64%)
     - 20%
   * - TopMetal1 2.2 um every 50 um
     - 1.90 mV (0.16%)
     - 2.24 mV (0.19%)
     - 9%

The power is vectorless and the netlist a stand-in, so the drop per milliwatt is the figure to keep: 1.1 mV per
100 mW on VDD_SW and 1.3 mV per 100 mW on VSS. Sign-off's drop at workload power has not been run.
