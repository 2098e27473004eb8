r24: port buffers on the clamp-driven outputs
=============================================

r24 rebuilds the top on r23's partition (the same ``final.def``, byte for byte, rebuilt at 8 threads from a clean
folder) with the place stage of 770ed15, which buffers the outputs that the clamps drive. The partition is r23's.

Cause
-----

Sign-off's electrical check found 595 top outputs with no buffer between the clamp and the port. The place stage
runs ``buffer_ports -inputs -outputs``, and its log shows why those outputs were left out::

    [WARNING RSZ-0084] Output dma0_arready can't be buffered due to dont-touch driver X

Synthesis holds every kit cell that a wrapper places (clamps, clock gates, the test clock multiplexer), so that an
always-open clock gate is not swept, and the port buffering skips a port whose driver is held. In r22a we had added
600 buffers after the fact and the top's second global route overflowed at the partition's east edge; the east
strip then also held the outputs' hold delay cells, a chain of one to three before each clamp.

Fix
---

The place stage lets the clamps go while it buffers the ports, then holds the clamps and the new port buffers
again, so no repair takes them apart::

    place: 964 clamps, 595 of them drive their port through a buffer

The east strip stays 40 um wide. The die is unchanged (3713.76 x 2475.90 um, within the die-area goal), and the
partition's pins and the die's east ports keep their order and height.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - r23
     - r24
   * - output buffers placed by the place stage
     - 395
     - 990
   * - global route: gcell edges over adjusted capacity (all with free tracks)
     - 6,955 by 9,868 tracks
     - 7,150 by 10,539 tracks
   * - congested gcell edges in the east 154 um of the die, worst usage
     - 132, 162%
     - 3, 112%
   * - routed, nominal capacitance
     - -0.25
     - -0.78
   * - ECO start / end at sign-off's corners, setup
     - -0.31 / +0.05
     - -0.84 / +0.08
   * - sign-off setup / hold (worst mode and corner)
     - +0.123 / +0.072
     - +0.144 / +0.066
   * - sign-off electrical
     - port_buffers: 595 ports
     - every item passes

The maps show the global route's usage over capacity in the east 154 um of the die, each gcell white at capacity
or below and red at twice it, before (r23) and after (r24). They are drawn by ``flow/congestion_map.py`` from each
run's ``8_groute_congestion.rpt`` with ``--window 3560 0 3713.76 2475.9 --um 2``:

.. image:: r24_east_congestion_before.png
.. image:: r24_east_congestion_after.png

Sign-off's checks of r24's top (``--only slack,electrical``)::

    PASS  slack        66 of 66 items passed
    FAIL  electrical   28 of 29 items passed
          fail pending/port_buffers: nothing fails under the pending row fennel_scu:electrical:port_buffers: remove the row
    figures: period_ns=6.6667 setup_slack_ns=0.14394 hold_slack_ns=0.065526

The row is gone from ``signoff/pending``.

Flat timing
-----------

Both levels timed together from r24's hand-off netlists and parasitics (``make flat-timing``), ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup WNS / TNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - -0.133 / -6.02
     - +0.071
     - +1.886
     - +0.040
   * - dma_off
     - +0.092 / 0
     - +0.281
     - +2.072
     - +0.075
   * - shift
     - +5.089 / 0
     - +0.037
     - +6.060
     - +0.060

dma_off, which missed by 0.460 ns on r22 inside the partition, now meets: the mode closes the clamps at their own
enable pins and stops the partition's clock. func misses on five paths from the clamp enable registers
(``u_power/clamp_on[*]``) through the clamps and the new port buffers to the east outputs::

    u_power/clamp_on[2] to dma0_rdata[41]    -0.133
    u_power/clamp_on[6] to mem_awaddr[14]    -0.125
    u_power/clamp_on[6] to mem_araddr[29]    -0.121

The output budgets count from the mean clock arrival at the port registers, which the constraints take as the
clock of one register. Flat, the partition's registers join that mean, and the reference register's clock arrives
at 2.92 ns, where the top alone took one at 3.40 ns (r23's top, slow corner), so every east output is due about
0.5 ns earlier. The top's own sign-off, which sees the partition only through its timing model, meets every path
(worst +0.144 ns). The port buffer adds about 0.1 ns to the clamp enable's path, which had met flat by 0.024 ns in
r22. This stays open as a miss of the flat check. A shorter clamp-enable tree (more copies of ``clamp_on`` beside
the strip) is the likely fix; it was not tried.

The top's whole sign-off run
----------------------------

Every check of the top ran in one piece on r24 (``signoff run signoff/fennel_scu.toml -j 4 --record``, 42 minutes,
beside the partition's checks), after the partition's DRC and LVS of r23 had passed in a run of their own::

    PASS  lock, size, design, structure, placement, equiv, antenna, crossings, grid, bench, lvs, parasitics,
          electrical, slack, corners, routing, drc, power, coverage, macros, ir, gatesim (24 of 24), clocks,
          exceptions, constrained, sdc, mutants
    OPEN  rtl      the tool row (offset-vector array bits paired by different indices)
    OPEN  levels   fennel_dma: build/signoff/fennel_dma/report.json says PARTIAL
    OPEN  goals    throughput_margin: -10
    SIGNOFF OPEN fennel_scu (not signed off): 27 passed; open: rtl, levels, goals

Its figures went to ``runs/signoff.csv``. Against r22 the timed endpoints fell from 40,949 to 36,467 and the
exceptions rose from 12 to 14, because dma_off now stops the partition's clock and closes the clamps at their
enable pins.

The partition's DRC (main rules) and LVS (10 of 10) passed on r23's layout (``--only drc,lvs``, 66 and 71 minutes
at ``-j 4``). Its other checks of the layout and constraints ran apart from them (``build/so/dma24rest``, 2 hours
at ``-j 3``): placement, macros, power, ir, parasitics, electrical, corners, clocks, sdc, constrained, exceptions and
goals (die area 7,199,900 um2 against 7,200,000) pass, and slack misses by 0.049 ns (r23's record). Routing,
gatesim, mutants and rtl were not run on r23's partition in these parts; routing's own router reported no violation,
and the mutants passed on the partition's bench in a run of their own.

Not done
--------

The hold delay cells before the clamps are still at the top, since the strip routes with them. Taking the output
hold delay into the partition ahead of its pins would change the partition, whose sign-off runs take hours, so it
waits for the partition's next rebuild. The worse routed reading before the ECO (-0.78 against -0.25 ns) was not
traced; the ECO's first round closes it.
