r23: extraction at sign-off's corners and a routed ECO stage
============================================================

r23 rebuilds both levels on the frozen RTL (b5f96b9) with the flow of 6d3c56b to 04e9320. It is the first run
in which the flow reads the routed wires as sign-off does, and the first with a routed ECO stage.

Cause
-----

In r22 the partition's flow read +0.02 ns on its routes and sign-off -0.650 ns. We timed r22's routed partition
in the router's timer three ways:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ns)
     - Total (ns)
   * - sign-off's own SPEF of the slow corner
     - -0.650
     - -33.69
   * - the flow's extraction, platform via values, capacitance times 1.12
     - -0.334
     - -6.08
   * - the flow's extraction, the LEF's via resistance, capacitance times 1.12
     - -0.594
     - -29.13

The timer agrees exactly with sign-off once it has sign-off's parasitics, so the gap lay in what the flow
extracted. Two things differ. Sign-off's slow corner takes the rules' capacitance times 1.12 (its corners note),
and sign-off gives each via the technology LEF's resistance, 20 ohm a cut from Via1 to Via4. The platform's wire
values, which every stage sources, set the vias to 2 ohm. The vias were the larger part (-0.334 against -0.594 ns with the
same scale). The router's older extraction engines gave -0.379 ns, so the engine is not the cause.

The ten worst endpoints with the LEF's vias lie within 0.06 ns of sign-off's, most within 0.01 ns; the table is in
the layout notes (section Extraction and corners).

Fix
---

* ``flow/extraction.tcl`` sets the LEF's cut resistances after the platform's wire values, in every stage and in
  the views, and writes each corner's SPEF with its capacitance scale in the SPEF's unit, as sign-off does.
* ``flow/eco.tcl`` is a new last stage of both levels: repair on both corners' SPEFs, the old cells locked while
  the new ones are legalized, the changed nets routed again, antennas, fill, extraction, up to three rounds while
  setup is under 0.08 ns. Sign-off reads ``final.def`` from it.
* ``evchk_busy`` got its own output budget of 2.5 ns. It feeds ``check_busy`` in the top's event unit directly, so
  the top needs only clamp, wire, setup and skew (1.66 ns) of the 5.0 ns that every other output keeps. In r22 its
  register stood 2.1 mm from its pin, near the ordering table whose compare it ends, and the output missed by
  0.375 ns.
* The detailed route's gate went from -0.2 to -0.5 ns, since the top's global route now reads -0.35 ns.
* ``dma_off`` holds ``u_power/dma_clock_enable`` at 0, which stops the partition's clock as the power controller
  does in OFF.

Results
-------

Slow-corner setup as each stage reports it, the ECO at sign-off's corners, and sign-off's own reading (ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Partition r22
     - Partition r23
     - Top r22
     - Top r23
   * - placed, after repair
     - +0.17
     - +0.08
     - +0.74
     - +0.70
   * - global route, after repair
     - -0.10
     - -0.00
     - +0.19
     - -0.35
   * - routed (nominal capacitance)
     - +0.02
     - +0.14
     - +0.24
     - -0.25
   * - ECO start, sign-off's corners
     - not run
     - -0.17
     - not run
     - -0.31
   * - ECO end, setup / hold
     - not run
     - +0.01 / +0.09
     - not run
     - +0.05 / +0.08
   * - sign-off setup / hold
     - -0.650 / +0.002
     - +0.005 / +0.086
     - +0.032 / +0.040
     - +0.123 / +0.072

The partition's ECO resized 306 cells and added 2,253 hold buffers in its first round, and 258 more hold buffers
in two further rounds that gained no setup. Its design area grew from 4,316,603 to 4,335,719 um2 (61% of the block).
The top's ECO resized 13 cells and added 76 hold buffers. Both levels route with no router violation.

Sign-off's slack check on the partition (``--only slack``, on the ECO's first round) passed in every mode and
corner::

    FAIL  slack   30 of 31 items passed
          fail pending/*: nothing fails under the pending row fennel_dma:slack:*: remove the row
    figures: period_ns=6.6667 setup_slack_ns=0.004746 hold_slack_ns=0.086399

The top's (``--only slack,electrical``) met setup and hold and every slew and load limit; only the port buffers
remain::

    OPEN  electrical  27 of 28 items passed
          fail port_buffers: 595 ports meet logic with no buffer or pad between: dma0_arready, ...
    PASS  slack       66 of 66 items passed
    figures: period_ns=6.6667 setup_slack_ns=0.12288 hold_slack_ns=0.071983

The flow's reading of the partition (+0.01 ns) and sign-off's (+0.005 ns) now agree within 5 ps at the worst end.

Correlation on the final layout
-------------------------------

The stage's two further rounds added 258 hold buffers and gained no setup. On the final layout sign-off's slack
check (``--only slack,...``, ``build/so/dma24rest``) misses by 0.049 ns at two ends that the ECO's own extraction
reads as met::

    FAIL  slack   29 of 30 items passed
          fail setup/func/slow_1p08V_125C: -0.048527 ns (at least 0), u_order/close_entry[3]$_DFFE_PP_/Q to
          u_merge/c_mask[2]$_DFF_P_/D; 2 of 61767 endpoints miss, by 0.05135 ns in all

Slow-corner setup slack of the same routed database, the flow's ten worst ends and sign-off's three worst (ns):

.. list-table::
   :header-rows: 1

   * - End
     - Flow (ECO's extraction)
     - Sign-off
   * - ``u_merge/named[12]``
     - +0.010
     - +0.022
   * - ``u_merge/used[15]``
     - +0.013
     - +0.024
   * - ``u_merge/used[17]``
     - +0.014
     - +0.024
   * - ``u_merge/named[14]``
     - +0.014
     - +0.008
   * - ``u_merge/named[7]``
     - +0.017
     - +0.008
   * - ``u_merge/named[5]``
     - +0.018
     - +0.012
   * - ``u_merge/used[19]``
     - +0.018
     - +0.012
   * - ``u_port3/wb_used[1]``
     - +0.019
     - +0.053
   * - ``u_order/pred[72][2]``
     - +0.020
     - +0.035
   * - ``u_order/pred[28][2]``
     - +0.022
     - +0.031
   * - ``u_merge/c_mask[2]``
     - +0.050
     - -0.049
   * - ``u_order/lk_req_addr[22]``
     - +0.050
     - -0.003
   * - ``u_master/mem_araddr[6]``
     - +0.050
     - +0.007

Most ends agree within 0.02 ns, but the worst of sign-off's lie 0.05 to 0.10 ns apart, on paths of weak gates
with slow edges (an ``nand4_1`` into 55 fF at 1.0 ns, an ``o21ai_1`` at 0.69 ns). The ECO's repair stopped at
+0.01 ns, short of its 0.08 ns margin, and left many ends near +0.05 ns in its own reading. The next step is to let
the ECO read the same extraction as sign-off (the open extractor on the stage's DEF), so that its margin can be
small, rather than widen the margin.

The partition's whole sign-off run
----------------------------------

A whole run of the partition started alone at ``-j 4`` on r23's layout (every check, the kit's extra DRC rules left
out). Its own process grew steadily from 2 GB to 31 GB in its first 40 minutes, beside the DRC deck's parts (up to
8 GB) and the other work on the machine (layout runs and simulations, about 10 GB), and at 48 GB the kernel killed
it::

    Out of memory: Killed process 22445 (python3) total-vm:35942252kB, anon-rss:30970476kB

By then it had passed lock, design, size, structure, equiv, crossings, antenna, bench (10 of 10), coverage and
grid. A whole run of the partition therefore needs the machine to itself: 31 GB for the command and about 8 GB for
its tools at ``-j 4``. The DRC and LVS of r23's partition then ran on their own (``--only drc,lvs``).

Open after r23
--------------

* The 595 outputs that the clamps drive still have no port buffer. The place stage's port buffering leaves a port
  out when its driver is held, and synthesis holds the clamps.
* The partition's ECO adds 2,253 hold buffers for a margin of 0.03 ns on the fast corner's smaller capacitance.
  Which paths they serve was not read.
